# gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES..
# A level builds the module of its name, unless SYNTH_MODULE names another; SYNTH_DEFINES holds the defines
# of its RTL (NAME=VALUE, separated by spaces), such as the lane count of a derivative.
lassign $argv level out_dir
set sources [lrange $argv 2 end]
set module [expr {[info exists env(SYNTH_MODULE)] && $env(SYNTH_MODULE) ne "" ? $env(SYNTH_MODULE) : $level}]
set define_options {}
if {[info exists env(SYNTH_DEFINES)]} {
  foreach define $env(SYNTH_DEFINES) {
    lappend define_options -define $define
  }
}
source flow/platform.tcl

# CORNER AND MODE
# The constraints see these globals. Test controls stay free so that no scan or bypass logic is
# optimised against a mode's constants.
set SIGNOFF_ROLE slow
set SIGNOFF_MODE func
set test_controls free
set_thread_count [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]

# LIBRARIES
# The first Liberty sets the time unit (ps), so the macro views, in ns, come last.
read_liberty [platform_libs slow]
set macro_masters [dict get {mud_node {fakeram_256x64} mud_top {fakeregfile_128x64}} $module]
foreach master $macro_masters {
  read_liberty [platform_macro_lib $master]
}
read_lef $platform_tech_lef
read_lef $platform_cell_lefs
foreach master $macro_masters {
  read_lef [platform_macro_lef $master]
}

# Scan flops come in only by the swap after the floorplan.
set_dont_use [concat $platform_dont_use {SDF*}]
set_tie_cells -high $platform_tie_high -low $platform_tie_low

# REGISTERS
# Registers keep their RTL names and polarity for equivalence and for timing reports in RTL terms.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {$module eq "mud_top"} {
  read_rtl -top $module -blackbox mud_node {*}$define_options $sources
} else {
  read_rtl -top $module {*}$define_options $sources
}
read_sdc -read_dir /opt/signoff constraints/$module.sdc

# BUILD
# Port budgets count from the mean register arrival, as sign-off reads them. gatesyn would take them from
# the clock's source and charge outputs the depth of the tree, so the tree counts as zero here.
set_layout_estimate -figures {latency 0}
file mkdir $out_dir
synthesize -stages [file join $out_dir stages]
report_results
report_cell_usage > [file join $out_dir cells.rpt]
report_estimate -path_count 20 > [file join $out_dir estimate.rpt]
report_checks -path_count 20 > [file join $out_dir timing.rpt]
write_netlist [file join $out_dir synth.v]
