source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

set ::clock_tree_built 1
scene_load routed
set_propagated_clock [all_clocks]
source [file join $flow_dir $flow_block clock.tcl]
source [file join $flow_dir $flow_block route.tcl]
set_routing_layers -signal $route_layers -clock [join $clock_trunk_layers -]
clock_hold_trunks $clock_trunk_layers
set block [ord::get_db_block]
set rules [file join $platform_dir rcx_patterns.rules]
set spef [file join $flow_build eco.spef]

# ROUTED TIMING
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
scene_budgets_with_wires [list read_spef $spef]
scene_report "routed, extracted"
proc eco_needed {} {
  foreach role $::scene_roles {
    if {[worst_slack -max -scene $role] < $::eco_setup_margin || [worst_slack -min -scene $role] < $::eco_hold_margin} {
      return 1
    }
  }
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  return [expr {[regexp {VIOLATED} $limits] || [llength [slow_clock_pins]]}]
}

# CLOCK SLEW
# A tree net whose route detours can miss the clock slew limit at SS on the extracted wires, although the
# tree met it at placement. Each such net gets one buffer halfway between its driver and the loads over
# eco_clock_slew, which then drives them over half the wire. Those loads' latency grows by one buffer; the
# round's own timing repair follows.
proc slow_clock_pins {} {
  set slow {}
  if {![info exists ::eco_clock_slew]} {
    return $slow
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $::eco_clock_slew} {
        dict lappend slow [$net getName] $iterm
      }
    }
  }
  return $slow
}

# Where a level asks for it (block_eco_split_sides), slow loads on both sides of their driver, along the
# axis on which the loads spread most, get a buffer for each side. One buffer at their mean would stand
# beside the driver and leave the net as long.
proc repair_clock_slew {buffer} {
  set block [ord::get_db_block]
  dict for {name iterms} [slow_clock_pins] {
    set net [$block findNet $name]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]} }] 0]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set origin [expr {$axis ? $y : $x}]
    set split [expr {[info exists ::block_eco_split_sides] && $::block_eco_split_sides}]
    set sides {}
    foreach iterm $iterms {
      dict lappend sides [expr {$split && [lindex [[$iterm getInst] getLocation] $axis] < $origin}] $iterm
    }
    dict for {side group} $sides {
      set load_x 0.0
      set load_y 0.0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] lx ly
        set load_x [expr {$load_x + $lx / double([llength $group])}]
        set load_y [expr {$load_y + $ly / double([llength $group])}]
      }
      set place [list [ord::dbu_to_microns [expr {int(($x + $load_x) / 2)}]] [ord::dbu_to_microns [expr {int(($y + $load_y) / 2)}]]]
      set pins [lmap iterm $group { get_pins [$iterm getName] }]
      insert_buffer -buffer_cell $buffer -load_pins $pins -location $place -buffer_name clkslew -net_name clkslew
      puts "eco: [llength $group] loads of $name behind a buffer at $place"
    }
  }
}

# ECO ROUNDS
# Each round repairs on the extracted wires, places the changed cells, takes the wires off every net whose
# pins were added or moved and routes those again. A round that changes nothing ends the stage.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

for {set round 1} {$round <= $eco_rounds && [eco_needed]} {incr round} {
  set before [cell_places]
  global_route -start_incremental
  if {$round == 1} {
    buffer_held_inputs $eco_held_inputs $eco_held_buffer
    delay_port_captures [get_ports $eco_port_inputs -filter "direction == input"] $clock_leaf_buffer $eco_setup_margin
  }
  if {[info exists eco_clock_buffer]} {
    repair_clock_slew $eco_clock_buffer
    # A net whose every load went behind a new buffer is now a trunk, and is routed again on the trunk
    # layers where the level asks for it (block_eco_hold_trunks). The release's layouts predate this.
    if {[info exists block_eco_hold_trunks] && $block_eco_hold_trunks} {
      clock_hold_trunks $clock_trunk_layers
    }
  }
  repair_design_all_modes
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  set touched {}
  dict for {name place} [cell_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  if {![dict size $touched]} {
    global_route -end_incremental
    puts "eco round $round: nothing changed"
    break
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lassign [split $route_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $flow_build eco_drc.rpt] -verbose 1
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  scene_report "eco round $round, [dict size $touched] nets routed again"
}
flow_save eco
