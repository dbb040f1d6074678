source [file join flow common.tcl]
set check_mode $::env(CHECK_MODE)
set check_role $::env(CHECK_ROLE)
set check_spef $::env(CHECK_SPEF)

# LAYOUT
flow_read_lefs
flow_read_libs $check_role
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# Sign-off's view of the mode: both test controls held, the tree built, clocks propagated.
set ::SIGNOFF_ROLE $check_role
set ::SIGNOFF_MODE $check_mode
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [file join constraints $flow_block.sdc]}]
set_propagated_clock [all_clocks]

# PARASITICS
# The placement estimate serves only to try the check before the layout is routed; the report says so.
if {$check_spef eq "placement"} {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement
  set parasitics placement
} else {
  read_spef $check_spef
  set parasitics spef
}

# CLOCK NETWORK
# From each clock's source ports, through every cell that passes the clock on, to the clock pins of
# registers, latches and macros. A cell with a register clock pin ends the walk, whichever pin it is met on.
set tree_pins {}
set sink_pins {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [get_nets [get_full_name $source]]
  }
}
set visited {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set name [get_full_name $net]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set register [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]
    if {$register || [get_property $cell is_macro]} {
      lappend sink_pins $load
      continue
    }
    lappend tree_pins $load
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend tree_pins $output
      set next [get_nets -quiet -of_objects $output]
      if {$next ni {"" NULL}} {
        lappend queue $next
      }
    }
  }
}

# SLEWS
set report [open $::env(CHECK_REPORT) w]
puts $report "clock slew: level $flow_block mode $check_mode corner $check_role parasitics $parasitics"
set count 0
foreach {kind pins} [list tree $tree_pins sink $sink_pins] {
  foreach pin [lsort -unique $pins] {
    puts $report [format "pin %s %s %.2f %.2f" [get_full_name $pin] $kind \
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    incr count
  }
}
puts $report "clock slew: $count pins"
close $report
puts "clock slew: $count pins written to $::env(CHECK_REPORT)"
