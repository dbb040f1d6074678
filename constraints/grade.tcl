# CORNER ROLE
if {[info exists ::SIGNOFF_ROLE]} {
  set grade_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set grade_role $::env(SIGNOFF_ROLE)
} else {
  error "grade.tcl: SIGNOFF_ROLE is not set (slow, typical or fast)"
}

# DERATES
# Pairs are {early late}. At SS the cells carry 5% OCV times 6% aging. The SRAMs have only a typical
# view, so they also carry the kit cells' slowest step from TT to SS (1.44) and, at FF, their fastest step
# from TT to FF (0.747). Each factor is set once and whole, because a second set_timing_derate on the same
# objects replaces the first instead of multiplying it.
switch -- $grade_role {
  slow {
    set grade_cell_derate {0.95 1.113}
    set grade_net_derate {0.95 1.05}
    set grade_sram_derate {0.90 1.603}
  }
  typical {
    set grade_cell_derate {0.95 1.05}
    set grade_net_derate {0.95 1.05}
    set grade_sram_derate {0.90 1.10}
  }
  fast {
    set grade_cell_derate {0.95 1.05}
    set grade_net_derate {0.95 1.05}
    set grade_sram_derate {0.710 1.10}
  }
  default {
    error "grade.tcl: unknown corner role '$grade_role'"
  }
}

# A hardened block's timing view is written without derates, since the level above derates it as a cell.
if {![info exists grade_view] || !$grade_view} {
  set_timing_derate -early -cell_delay [lindex $grade_cell_derate 0]
  set_timing_derate -late -cell_delay [lindex $grade_cell_derate 1]
  set_timing_derate -early -net_delay [lindex $grade_net_derate 0]
  set_timing_derate -late -net_delay [lindex $grade_net_derate 1]

  # SRAM masters of this level
  foreach master $grade_sram_masters {
    set_timing_derate -early -cell_delay [lindex $grade_sram_derate 0] [get_lib_cells */$master]
    set_timing_derate -late -cell_delay [lindex $grade_sram_derate 1] [get_lib_cells */$master]
  }
}

# TRANSITION LIMITS
set_max_transition 60 [current_design]
set_max_transition 35 -clock_path [all_clocks]

# CLOCK TRUNK LAYERS
# Read by the flow's clock stage: every clock net above the last buffer level stays on these.
set grade_trunk_layers [dict create mud_node {M5 M6} mud_top {M6 M7}]
