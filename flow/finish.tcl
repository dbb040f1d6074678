source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

set ::clock_tree_built 1
scene_load eco
set_propagated_clock [all_clocks]
source [file join $flow_dir $flow_block route.tcl]
set block [ord::get_db_block]

# FILL
# Plain fillers close every row. Decap cells are left out, since placed after routing they can break the
# spacing to wires already there.
filler_placement $finish_fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
flow_save final
write_verilog -remove_cells $finish_physical_cells [file join $flow_build final.v]

# PARASITICS
# The kit has one set of extraction rules, so each corner role gets the same extracted file under its own
# name, read at its own scene. The typical one serves the typical timing view.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
foreach role [concat $scene_roles typical] {
  write_spef [file join $flow_build final_$role.spef]
}
foreach role $scene_roles {
  read_spef -corner $role [file join $flow_build final_$role.spef]
}
scene_budgets_with_wires {
  foreach role $scene_roles {
    read_spef -corner $role [file join $flow_build final_$role.spef]
  }
}

# REPORTS
scene_report "final"
report_clock_skew -digits 1
report_clock_latency -digits 1
report_design_area
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "final: $cells cells without taps and fill"
