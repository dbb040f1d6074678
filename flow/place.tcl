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
  set inside [ord::microns_to_dbu $margin]
  set used {}
  set placed {}
  foreach port [lsort -command compare_pin_height [get_ports $ports]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set registers [driving_registers [$bterm getNet] 1]
    if {![llength $registers]} {
      puts "port registers: no register drives [get_full_name $port]"
      continue
    }
    # The pin's edge sets the row and the direction in which its registers line up
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$pin_x - [$core xMin]}] [expr {[$core xMax] - $pin_x}] \
      [expr {$pin_y - [$core yMin]}] [expr {[$core yMax] - $pin_y}]]
    set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $edge {
      0 { set row [pin_row $pin_y] }
      1 { set row [pin_row $pin_y] }
      2 { set row [pin_row [expr {[$core yMin] + $inside}]] }
      3 { set row [pin_row [expr {[$core yMax] - $inside}]] }
    }
    set row_x [lindex [$row getOrigin] 0]
    set row_y [lindex [$row getOrigin] 1]
    set site [[$row getSite] getWidth]
    foreach register $registers {
      if {[lsearch -exact $placed $register] >= 0} {
        continue
      }
      set width [[$register getMaster] getWidth]
      if {$edge == 1} {
        # East edge: registers line up westward from the edge, one cursor for each row
        set cursor [expr {[dict exists $used east,$row_y] ? [dict get $used east,$row_y] : [$core xMax] - $inside}]
        set x [expr {$cursor - $width}]
        set x [expr {$x - ($x - $row_x) % $site}]
        dict set used east,$row_y $x
      } else {
        # Other edges: from the pin, or from the west edge, eastward to the first free place in the row
        set x [expr {$edge == 0 ? [$core xMin] + $inside : $pin_x - $width / 2}]
        while 1 {
          set x [expr {$x + ($site - ($x - $row_x) % $site) % $site}]
          set clear 1
          foreach span [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : {}}] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
              set clear 0
              set x $high
            }
          }
          if {$clear} {
            break
          }
        }
        dict lappend used $row_y [list $x [expr {$x + $width}]]
      }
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
