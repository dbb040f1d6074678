source [file join [file dirname [info script]] common.tcl]

# One session for each corner role, because with several corners loaded every view takes the slow
# clock-to-output. The view carries neither the port driver, which would be counted into every arc, nor
# the grade's derates, which the level above applies to the block as a cell.
set role $::env(FLOW_ROLE)
set port_drivers 0
set grade_view 1
set test_controls held
flow_load placed $role
estimate_parasitics -placement

write_timing_model -library_name ${flow_block}_$role [file join $flow_build ${flow_block}_$role.lib]
# The level above routes to the pins at the edge, so the router's own abstract keeps the edge's shapes
# where it can. The plain abstract blocks every layer in use.
if {$role eq "slow"} {
  if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
  }
  if {[info commands pnr_write_abstract] ne ""} {
    pnr_write_abstract [file join $flow_build $flow_block.lef]
  } else {
    write_abstract_lef -bloat_occupied_layers [file join $flow_build $flow_block.lef]
  }
}
