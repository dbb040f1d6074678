# AREAS
# Cell and macro areas come from the scan netlist; taps and end caps are counted once they are placed,
# and the outline is sized again with them.
set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster [lindex $block_srams 0]]
set macro_width [ord::dbu_to_microns [$sram_master getWidth]]
set macro_height [ord::dbu_to_microns [$sram_master getHeight]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set macros [lmap name [lsort -dictionary $macro_names] { $block findInst $name }]
puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $platform_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
proc snap {value step} {
  expr {round($value / $step) * $step}
}
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# M5 STRAPS AND MACRO PIN EDGES
# The pair of straps (offset is the first one's centre) and the clearance that a macro's pin edge keeps
# from both. strap_clear_x moves a macro or a pair from x, in steps of 0.048 um, to the nearest place
# where every pin edge (its distance from x in edges) keeps that clearance.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 0.3
set strap_clearance 0.3
proc strap_clear_x {x edges} {
  global strap_width strap_spacing strap_pitch strap_offset strap_clearance
  set low [expr {$strap_offset - $strap_width / 2 - $strap_clearance}]
  set high [expr {$strap_offset + 1.5 * $strap_width + $strap_spacing + $strap_clearance}]
  for {set step 0} {$step <= 2 * $strap_pitch / 0.048} {incr step} {
    foreach candidate [list [expr {$x + 0.048 * $step}] [expr {$x - 0.048 * $step}]] {
      if {$candidate < 0} {
        continue
      }
      set clear 1
      foreach edge $edges {
        set phase [expr {fmod($candidate + $edge - $low, $strap_pitch)}]
        if {$phase < 0} {
          set phase [expr {$phase + $strap_pitch}]
        }
        if {$phase < $high - $low} {
          set clear 0
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "strap_clear_x: no place near $x um keeps the pin edges clear of the M5 straps"
}

# OUTLINE, MACROS AND TAPS
set tap_area 0.0
foreach pass {1 2} {
  set core_area [expr {($cell_area * $block_growth + $macro_area + $tap_area) / $block_utilization}]
  # Rounded up, so that snapping never takes the final utilization over the target
  set width [snap_up [expr {sqrt($core_area / $block_aspect)}] [expr {8 * $site_width}]]
  # Widened until the east column's pin edge falls between M5 straps
  while {[strap_clear_x [expr {$width - $macro_width}] [list 0]] != $width - $macro_width} {
    set width [expr {$width + 8 * $site_width}]
  }
  set height [snap_up [expr {$width * $block_aspect}] [expr {8 * $row_height}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $platform_tap} {
      odb::dbInst_destroy $inst
    }
  }
  # The second pass moves macros that still stand where the first put them, so overlaps are allowed
  # until every macro has its new place.
  foreach inst $macros {
    $inst setPlacementStatus NONE
  }
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site $platform_site
  source [file join $platform_dir openRoad make_tracks.tcl]

  # West and east columns, stacked down from the north edge, pins towards the logic. Stacked macros
  # stand apart by macro_gap: their outer pins lie 0.048 um inside the edge, and the M4 obstruction of
  # the macro beside is wide metal, which needs 0.072 um. Abutted, every joint gave the router a spacing
  # violation at the lowest pin.
  set macro_gap 0.096
  set west_x [strap_clear_x 0 [list $macro_width]]
  set east_x [expr {$width - $macro_width}]
  if {[strap_clear_x $east_x [list 0]] != $east_x} {
    error "floorplan: the east column's pin edge at $east_x um lies under an M5 strap"
  }
  set column_macros [concat [lrange $macros 0 [expr {$block_column_macros - 1}]] \
    [lrange $macros end-[expr {$block_column_macros - 1}] end]]
  for {set k 0} {$k < $block_column_macros} {incr k} {
    set y [snap [expr {$height - ($k + 1) * $macro_height - $k * $macro_gap}] 0.048]
    place_macro -macro_name [[lindex $column_macros $k] getName] -location [list $west_x $y] -orientation MY -exact -allow_overlap
    place_macro -macro_name [[lindex $column_macros end-$k] getName] \
      -location [list $east_x $y] -orientation R0 -exact -allow_overlap
  }

  # Two north rows between the columns. Channels open on the pin edges: the first macro faces the west
  # column, the others stand back to back in pairs, and the last channel serves the east column alone.
  # Each pair, and the last macro alone, is then moved to the nearest place whose pin edges lie between
  # M5 straps. A strap over a pin edge drops its cut on the macro's supply bar 0.048 um inside the edge,
  # and that cut's M4 stood 30 nm from the router's wire on the pin beside it (M4.S.2).
  set row_macros [lrange $macros $block_column_macros end-$block_column_macros]
  set channel [expr {floor(1000 * ($width - ($block_row_macros + 2) * $macro_width) / ($block_row_macros / 2 + 2)) / 1000}]
  for {set row 0} {$row < 2} {incr row} {
    set y [snap [expr {$height - ($row + 1) * $macro_height - $row * $macro_gap}] 0.048]
    set x $macro_width
    for {set k 0} {$k < $block_row_macros} {incr k} {
      if {$k % 2 == 0} {
        set x [expr {$x + $channel}]
        set edges [list 0]
        if {$k + 1 < $block_row_macros} {
          lappend edges [expr {2 * $macro_width}]
        }
        set x [strap_clear_x $x $edges]
      }
      set inst [lindex $row_macros [expr {$row * $block_row_macros + $k}]]
      set orient [expr {$k % 2 ? "MY" : "R0"}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact -allow_overlap
      set x [expr {$x + $macro_width}]
    }
  }
  foreach inst $macros {
    $inst setPlacementStatus FIRM
  }

  tapcell -distance $block_tap_distance -tapcell_master $platform_tap -endcap_master $platform_tap \
    -halo_width_x $block_macro_halo -halo_width_y $block_macro_halo
  set tap_master [[ord::get_db] findMaster $platform_tap]
  set tap_count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
      incr tap_count
    }
  }
  set tap_area [expr {$tap_count * [ord::dbu_to_microns [$tap_master getWidth]] * [ord::dbu_to_microns [$tap_master getHeight]]}]
  puts [format "floorplan pass %d: %.3f x %.3f um, channel %.2f um, %d taps" $pass $width $height $channel $tap_count]
}
set utilization [expr {($cell_area + $macro_area + $tap_area) / ($width * $height)}]
puts [format "floorplan: %.3f x %.3f um, utilization %.1f%% now, %.1f%% with growth" $width $height \
  [expr {100 * $utilization}] [expr {100 * $block_utilization}]]

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps at half the M6 pitch. At 5.4 um the rail ends beside the macros hung up to 5 um from the
# last strap, and the big clock buffers there dropped 7.9 mV on VSS at SS (run 7).
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name srams -macro -cells $block_srams -halo [lrepeat 4 $block_macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# PINS
# Chain and scan pins: one M4 track set for both edges, so that chain_out of one node faces chain_in of
# the next across the channel.
set side_ports {}
for {set bit 0} {$bit < $block_scan_chains} {incr bit} {
  lappend side_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend side_ports "chain_in_data\[$bit\]" "chain_out_data\[$bit\]"
}
lappend side_ports chain_in_valid chain_out_valid chain_in_kind\[0\] chain_out_kind\[0\] \
  chain_in_kind\[1\] chain_out_kind\[1\] chain_in_last chain_out_last chain_in_ready chain_out_ready
set y $block_band_start
foreach {west east} $side_ports {
  set track [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
  place_pin -pin_name $west -layer $block_side_layer -location [list 0 $track] -force_to_die_boundary
  place_pin -pin_name $east -layer $block_side_layer -location [list $width $track] -force_to_die_boundary
  set y [expr {$y + $block_pin_pitch}]
}
puts [format "pins: chain and scan band from %.2f to %.2f um" $block_band_start $y]

# The clock enters at the middle of the south edge, the streams and controls along the rest of it.
place_pin -pin_name core_clk -layer $block_bottom_layer -location [list [expr {$width / 2}] 0] -force_to_die_boundary
set_io_pin_constraint -region bottom:* -pin_names [lmap port [get_ports {fft_* coef_* core_rst_n node_id* scan_en test_mode}] { get_full_name $port }]
place_pins -hor_layers $block_side_layer -ver_layers $block_bottom_layer
