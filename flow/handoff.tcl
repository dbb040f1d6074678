source [file join [file dirname [info script]] common.tcl]
set step $::env(HANDOFF_STEP)
set role $::env(FLOW_ROLE)
set views [file join $flow_build views]
file mkdir $views

# The flow reads the hardened blocks' slow and fast views. The typical view lies beside them, under
# the same name with the role changed.
dict for {master files} $block_hardened {
  if {![dict exists $files $role]} {
    set slow [dict get $files slow]
    dict set block_hardened $master $role [file join [file dirname $slow] ${master}_$role.lib]
  }
}

switch -- $step {
  liberty {
    # TIMING VIEW
    # One session for each corner role, from the functional mode with both test controls held. The port
    # driver is left out, since write_timing_model would count it into every arc, and so are the grade's
    # derates, which the level above applies to this block as a cell.
    set port_drivers 0
    set grade_view 1
    set test_controls held
    set ::clock_tree_built 1
    flow_load final $role
    set_propagated_clock [all_clocks]
    read_spef [file join $flow_build final_$role.spef]
    report_clock_latency -digits 1
    write_timing_model -library_name ${flow_block}_$role [file join $views ${flow_block}_$role.lib]
  }
  layout {
    # ABSTRACT AND NETLIST WITH PHYSICAL CELLS
    read_db [file join $flow_build final.odb]
    write_verilog [file join $views ${flow_block}_physical.v]
    if {[info exists ::env(HANDOFF_LEF)]} {
      if {[info exists ::env(PNR_HOOKS)]} {
        source $::env(PNR_HOOKS)
      }
      if {[info commands pnr_write_abstract] ne ""} {
        pnr_write_abstract $::env(HANDOFF_LEF)
      } else {
        write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
      }
    }
  }
  sdc {
    # CONSTRAINTS OF ONE MODE AND ROLE
    # Read as sign-off reads them: the tree built, both test controls held by the mode, the port drivers
    # and the grade in force. The parasitics come first, because the port budgets take their reference
    # register from the clock arrivals as the constraints are read.
    set mode $::env(HANDOFF_MODE)
    flow_read_libs $role
    read_db [file join $flow_build final.odb]
    read_spef [file join $flow_build final_$role.spef]
    set ::SIGNOFF_ROLE $role
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc [file join constraints $flow_block.sdc]
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 [file join $views ${flow_block}_${mode}_$role.sdc]
  }
  default {
    error "handoff.tcl: unknown step '$step' (liberty, layout or sdc)"
  }
}
