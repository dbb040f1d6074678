source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

flow_load floorplan slow
set_routing_layers -signal $block_signal_layers -clock $block_clock_layers

# TIE CELLS
# Every reset synchronizer's first stage hangs on one tie-high net until repair splits it, which pulls
# the synchronizers into a line away from their groups. A tie cell for each load lets them stay put.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

# OUTPUT REGISTERS BY THEIR PINS
# Where a level names output ports in block_port_registers, the register that drives each of them stands
# beside its pin, held there through global placement. Left to the placer, the chain's output registers
# stood with the join's logic, 180 um from their pins at LANES = 10.
proc place_port_registers {ports margin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used {}
  set placed {}
  foreach port [lsort -command compare_pin_height [get_ports $ports]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set registers [driving_registers [$bterm getNet] 1]
    if {![llength $registers]} {
      puts "port registers: no register drives [get_full_name $port]"
      continue
    }
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set row [pin_row $pin_y]
    set row_y [lindex [$row getOrigin] 1]
    set site [[$row getSite] getWidth]
    foreach register $registers {
      if {[lsearch -exact $placed $register] >= 0} {
        continue
      }
      if {[dict exists $used $row_y]} {
        set x [dict get $used $row_y]
      } else {
        set x [expr {[$core xMax] - [ord::microns_to_dbu $margin]}]
      }
      set x [expr {$x - [[$register getMaster] getWidth]}]
      set x [expr {$x - ($x - [lindex [$row getOrigin] 0]) % $site}]
      dict set used $row_y $x
      $register setLocation $x $row_y
      $register setOrient [$row getOrient]
      $register setPlacementStatus FIRM
      lappend placed $register
    }
  }
  puts "port registers: [llength $placed] placed beside their pins"
  return $placed
}

# Registers behind a net, through buffers and inverters and up to the given number of gates
proc driving_registers {net gates} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    return [list $driver]
  }
  set buffer [regexp {^(BUF|INV|HB)} $master]
  if {!$buffer && $gates == 0} {
    return {}
  }
  set registers {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[driving_registers [$iterm getNet] [expr {$buffer ? $gates : $gates - 1}]]
    }
  }
  return $registers
}

proc compare_pin_height {a b} {
  set block [ord::get_db_block]
  set ya [[[$block findBTerm [get_full_name $a]] getBBox] yMin]
  set yb [[[$block findBTerm [get_full_name $b]] getBBox] yMin]
  return [expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}]
}

proc pin_row {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "pin_row: no row at [ord::dbu_to_microns $y] um"
}

set port_registers {}
if {[info exists block_port_registers]} {
  set port_registers [place_port_registers $block_port_registers $block_port_register_margin]
}

# SCAN CHAINS
# A first placement without timing gives the flops their places, by which the chains are stitched.
global_placement -density $block_place_density
scan_stitch $block_scan_clocks

# PLACEMENT
global_placement -timing_driven -skip_initial_place -density $block_place_density
estimate_parasitics -placement
repair_design_all_modes
foreach register $port_registers {
  $register setPlacementStatus PLACED
}
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

flow_save placed
