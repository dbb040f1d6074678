# SESSION
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
set flow_block $::env(FLOW_BLOCK)
set flow_build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source [file join $flow_dir $flow_block setup.tcl]

# VIEWS
proc flow_read_lefs {} {
  read_lef $::platform_tech_lef
  foreach lef $::platform_cell_lefs {
    read_lef $lef
  }
  foreach master $::block_srams {
    read_lef [platform_macro_lef $master]
  }
  dict for {master views} $::block_hardened {
    read_lef [dict get $views lef]
  }
}

# Liberty of one corner role: cells, then this level's SRAMs and hardened blocks
proc flow_read_libs {role} {
  foreach lib [platform_libs $role] {
    read_liberty $lib
  }
  foreach master $::block_srams {
    read_liberty [platform_macro_lib $master]
  }
  dict for {master views} $::block_hardened {
    read_liberty [dict get $views $role]
  }
}

# CONSTRAINTS
# The functional mode. Placement and repair leave the scan enable free, so that they see the shift paths
# too; reports and views set test_controls to held first, as sign-off reads the mode.
proc flow_read_constraints {role} {
  set ::SIGNOFF_ROLE $role
  set ::SIGNOFF_MODE func
  if {![info exists ::test_controls]} {
    set ::test_controls free_scan_enable
  }
  read_sdc [file join constraints $::flow_block.sdc]
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::platform_dont_use
}

# STAGES
proc flow_start {netlist role} {
  flow_read_lefs
  flow_read_libs $role
  read_verilog $netlist
  link_design $::flow_block
  flow_read_constraints $role
}

proc flow_load {stage role} {
  flow_read_libs $role
  read_db [file join $::flow_build $stage.odb]
  flow_read_constraints $role
}

proc flow_save {stage} {
  write_db [file join $::flow_build $stage.odb]
  write_def [file join $::flow_build $stage.def]
}

# ELECTRICAL REPAIR
# The flow holds test_mode low, and case analysis leaves its cone without slews, so repair never saw the
# nets that test_mode selects: sign-off found them at up to 296 ps behind a single inverter. Slew,
# capacitance and fanout are repaired with test_mode free, since the limits hold in every mode.
proc repair_design_all_modes {} {
  set held [get_ports -quiet test_mode]
  set modes [expr {[info exists ::scene_roles] ? $::scene_roles : {{}}}]
  foreach mode $modes {
    if {$mode ne ""} { set_mode $mode }
    if {[llength $held]} { unset_case_analysis $held }
  }
  if {[lindex $modes 0] ne ""} { set_mode [lindex $modes 0] }
  repair_design
  foreach mode $modes {
    if {$mode ne ""} { set_mode $mode }
    if {[llength $held]} { set_case_analysis 0 $held }
  }
  if {[lindex $modes 0] ne ""} { set_mode [lindex $modes 0] }
}
