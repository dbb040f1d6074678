source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

scene_load placed
drop_consensus_terms
buffer_block_ports
source [file join $flow_dir $flow_block clock.tcl]
set clock_tool_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : ""}]
if {[info exists clock_buffer_distance]} { lappend clock_tool_options -distance_between_buffers $clock_buffer_distance }
set block [ord::get_db_block]
set_routing_layers -signal $block_signal_layers -clock [join $clock_trunk_layers -]
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement
scene_report "placed, ideal clocks"

# SRAM CLOCK PINS
# Each detached pin remembers its net and the flops on that net, whose leaf nets it joins after the tree.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_detached_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {![get_property [get_pins [$iterm getName]] is_clock]} {
      continue
    }
    set flops {}
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {![$master isBlock] && [regexp {^(DFF|SDF)} [$master getName]]} {
        lappend flops [$other getName]
      }
    }
    lappend detached [list $iterm [$net getName] $flops]
    $iterm disconnect
  }
}
puts "clock tree: [llength $detached] SRAM clock pins detached"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tool_options

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each pin hangs two levels below a parent of its old net's flops, the driver of one of their leaf
# buffers: a first buffer beside that parent, on the same net, and a second beside the macro. The macro's
# clock then passes as many buffers as those flops' clock. The wire between the two is a trunk, on the
# trunk layers, and its resistance sets the edge at the macro: of the flops' parents, the one nearest the
# macro is taken. One trunk buffer shared by six SRAMs over 150 um gave 76 ps at the far leaf buffer, and
# one for each SRAM loaded the parents' input nets to 37 ps, so only SRAMs of one parent whose clock pins
# lie within clock_trunk_share of each other share a trunk.
proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

proc clock_buffer {name master net location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

set trunks {}
set trunk_sources {}
foreach entry $detached {
  lassign $entry iterm net_name flops
  lassign [$iterm getAvgXY] found x y
  set parents {}
  foreach name $flops {
    set driver [[[$block findITerm $name] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set parent [[input_net [$driver getInst]] getFirstOutput]
    if {$parent ne "NULL"} {
      dict set parents [[$parent getInst] getName] [$parent getInst]
    }
  }
  set best ""
  set best_distance 1e30
  foreach parent [dict values $parents] {
    lassign [$parent getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts.tcl: no parent of a leaf buffer of net $net_name for [$iterm getName]"
  }
  set source [input_net $best]
  set macro [[$iterm getInst] getName]
  set pin_name [[$iterm getMTerm] getName]
  set trunk ""
  foreach shared [expr {[dict exists $trunks [$best getName]] ? [dict get $trunks [$best getName]] : {}}] {
    lassign $shared tx ty net
    if {abs($tx - $x) + abs($ty - $y) <= [ord::microns_to_dbu $clock_trunk_share]} {
      set trunk $net
    }
  }
  if {$trunk eq ""} {
    set trunk [clock_buffer ${macro}_${pin_name}_trunk $clock_trunk_buffer $source [$best getLocation]]
    dict lappend trunks [$best getName] [list $x $y $trunk]
    dict set trunk_sources [$source getName] $source
  }
  set leaf [clock_buffer ${macro}_${pin_name}_leaf $clock_macro_buffer $trunk [list [expr {int($x)}] [expr {int($y)}]]]
  $iterm connect $leaf
  puts [format "clock tree: %s/%s from %s, trunk from %s, %.1f um" $macro $pin_name [$source getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

# The tree builder sized each parent's driver for the parents alone, often a BUFx6f. With up to four
# trunk buffers added, such a net reached 43 ps, so its driver becomes the root buffer.
dict for {name net} $trunk_sources {
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ne $clock_root_buffer} {
    replace_cell [get_cells [$driver getName]] $clock_root_buffer
    puts "clock tree: driver [$driver getName] of $name resized to $clock_root_buffer"
  }
}
global_connect

# Clocks of few registers can be left without a tree, which sign-off fails. Such a clock gets one buffer
# at its port.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net eq "NULL"} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      insert_buffer -net [$net getName] -buffer_cell $clock_leaf_buffer \
        -buffer_name [$net getName]_root -net_name [$net getName]_root
      puts "clock tree: [$net getName] had no tree, one buffer inserted"
    }
  }
}
detailed_placement

# TRUNKS
clock_hold_trunks $clock_trunk_layers

# TIMING REPAIR
# The port budgets move to the mean register arrival once the tree stands.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
scene_budgets_with_wires {estimate_parasitics -placement}
scene_report "clock tree, before repair"
report_clock_skew -digits 1
report_clock_latency -digits 1

repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $clock_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
scene_report "clock tree, repaired"
report_clock_skew -digits 1
report_clock_latency -digits 1
report_design_area

flow_save cts
