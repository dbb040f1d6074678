# BLOCKS
# Nodes and deskew SRAMs are found by their masters and taken in name order, which is chain order.
set block [ord::get_db_block]
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }
}
set nodes [instances_of mud_node]
set srams [instances_of [lindex $block_srams 0]]
set node_master [[lindex $nodes 0] getMaster]
set node_width [ord::dbu_to_microns [$node_master getWidth]]
set node_height [ord::dbu_to_microns [$node_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $platform_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Block origins stay on the 0.048 um grid of M4 and M5, so that the pins of every block sit on tracks.
proc grid_down {value} {
  expr {floor($value / 0.048 + 1e-6) * 0.048}
}
proc grid_up {value} {
  expr {ceil($value / 0.048 - 1e-6) * 0.048}
}

# OUTLINE
# The row of nodes sets the width; the south strip takes what the 3:1 height leaves below the nodes.
set width [expr {ceil(($block_west_strip + 4 * ($block_gap + $node_width) + $block_east_strip) / (8 * $site_width)) * 8 * $site_width}]
set height [expr {round($width / $block_aspect / (8 * $row_height)) * 8 * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $platform_site
source [file join $platform_dir openRoad make_tracks.tcl]

# NODES
# West to east in chain order, 12 um apart and 12 um below the north edge
set node_pitch [grid_down [expr {$node_width + $block_gap}]]
set node_x [grid_up [expr {$block_west_strip + $block_gap}]]
set node_y [grid_up [expr {$height - $block_gap - $node_height}]]

# The core grid's M6 pairs (below) fill 0.369 to 1.041 um of each 5.4 um period. A pair across a node's
# edge keeps pieces inside the node beside the cuts of the node's own M6 pins: on a node 263.52 um tall
# the pair across its north edge gave 272 cut spacing faults on V6 (run 18). The row moves north on the
# 0.048 um grid until both edges stand clear of every pair by the halo, less its last 50 nm, which the
# south edges of every earlier layout lacked and which no fault showed.
set m6_pitch 5.4
set m6_offset 0.513
proc m6_clear {y} {
  set phase [expr {fmod($y, $::m6_pitch)}]
  expr {$phase >= $::m6_offset + 0.528 + 0.95 && $phase <= $::m6_pitch + $::m6_offset - 0.144 - 0.95}
}
while {![m6_clear $node_y] || ![m6_clear [expr {$node_y + $node_height}]]} {
  set node_y [expr {$node_y + 0.048}]
}
set node_origins {}
foreach inst $nodes {
  lappend node_origins $node_x
  place_macro -macro_name [$inst getName] -location [list $node_x $node_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set node_x [expr {$node_x + $node_pitch}]
}
set nodes_east [expr {$node_x - $node_pitch + $node_width}]

# No cut below M6 inside a node. The top then reaches each node pin on the pin's own layer from outside,
# and its vias keep their spacing from those that the node drops on its pin wires (V4.S.1-2-3 at the
# node edges, where the abstract's pin shape takes in the node's wire up to its via).
foreach inst $nodes {
  set box [$inst getBBox]
  foreach layer {V3 V4 V5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set south_strip [expr {$node_y - $block_gap}]
puts [format "floorplan: %.3f x %.3f um, nodes at y %.3f, south strip %.2f um, u_node3 ends at %.3f um" \
  $width $height $node_y $south_strip $nodes_east]

# DESKEW COLUMN
# Stacked down from the north edge on the west edge, pins towards the strip's logic
set y $height
foreach inst $srams {
  set y [grid_down [expr {$y - $sram_height}]]
  place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
}
set deskew_bottom $y

# KEEP-OUT
# The aging and process monitor's corner takes no cells and no wires on M1 to M7.
set keepout_x [expr {$width - $block_keepout}]
set keepout_y [expr {$height - $block_keepout}]
create_blockage -region [list $keepout_x $keepout_y $width $height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $keepout_x] [ord::microns_to_dbu $keepout_y] \
    [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]
}

# Rows stop at the keep-out, so that no tap or end cap lands where the grid cannot reach it.
set keepout_dbu [ord::microns_to_dbu $keepout_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_dbu} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {int($keepout_x / $site_width)}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites \
    [ord::microns_to_dbu $site_width]
}

# CHANNELS
# Only the strips hold top logic. A soft blockage over the row of nodes keeps the placer out of the
# channels and leaves room for the buffers that repair puts on the wires across them.
create_blockage -soft -region [list $block_west_strip $south_strip [expr {$width - $block_east_strip}] $height]

tapcell -distance $block_tap_distance -tapcell_master $platform_tap -endcap_master $platform_tap \
  -halo_width_x $block_macro_halo -halo_width_y $block_macro_halo

# POWER GRID
# Rails and M5 and M6 straps under the strips' cells, M7 straps over the whole die, which also reach down
# to the nodes' M6 pins, and a mesh on M8 and M9.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
# The M9 straps are the top's supply pins, which the chip's bumps reach.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
# The M7 pitch divides the node pitch, so that every node sees the same straps, with one of each net
# 0.272 um either side of its centre line, where sign-off's analysis puts the block's current into its M6
# pins. At 10.8 um the straps drifted 0.768 um from node to node, and the centre of node 3's nearest ground
# strap stood 1.69 um from the node's centre (VSS 1.857% against 1.8%). M8 at half the M9 pitch halves the
# run of each M7 strap to a feed. Long M8 straps need 1.0 um of spacing.
set m7_width 0.544
set m7_target [expr {[info exists block_m7_pitch] ? $block_m7_pitch : 10.0}]
set m7_pitch [expr {$node_pitch / round($node_pitch / $m7_target)}]
set m7_shift [expr {[info exists block_m7_shift] ? $block_m7_shift : 0.0}]
set m7_offset [expr {fmod([lindex $node_origins 0] + $node_width / 2 - $m7_width + $m7_shift, $m7_pitch)}]
# Where the nodes carry M7 straps of their own, the die's pair of straps straddles the deskew column's
# centre line instead, where sign-off's analysis puts each SRAM's current. At L = 10 the node-aligned
# pitch left the column's nearest straps 4 um east of that line, and its drop reached 2.60% on VDD.
if {[info exists block_node_m7_pitch]} {
  set m7_offset [expr {fmod($sram_width / 2 - $m7_width, $m7_pitch)}]
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset
# The keep-out's south edge falls midway between two M8 straps. A strap across it drew the M7 straps below
# 0.2 um into the keep-out to meet it.
set m8_offset [expr {fmod($keepout_y - 1.25, 5.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants the M6 to M7 cuts further apart than pdngen sets them by default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
# The core grid's straps stop a micron short of the nodes, whose edge bands the abstract leaves open for
# pin access. A strap inside that band would put its cuts beside those of the node's own M6 pins.
define_pdn_grid -name nodes -macro -cells mud_node -halo [lrepeat 4 1.0]
if {[info exists block_node_m7_pitch]} {
  # Over the nodes, M7 straps at a finer pitch of their own, one pair of straps centred on the node's
  # centre line unless block_m7_shift moves them
  set node_m7_pitch [expr {$node_width / round($node_width / $block_node_m7_pitch)}]
  set node_m7_offset [expr {fmod($node_width / 2 - $m7_width + $m7_shift, $node_m7_pitch)}]
  add_pdn_stripe -grid nodes -layer M7 -width $m7_width -spacing $m7_width -pitch $node_m7_pitch \
    -offset $node_m7_offset
  add_pdn_connect -grid nodes -layers {M7 M8}
}
add_pdn_connect -grid nodes -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name srams -macro -cells $block_srams -halo [lrepeat 4 $block_macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# PINS
# SerDes receive pins on the west edge below the deskew column, SerDes transmit and LLR pins on the east
# edge below the keep-out, every stream and control on the south edge, each FFT stream under its node.
place_pin -pin_name core_clk -layer $block_bottom_layer -location [list [expr {$width / 2}] 0] -force_to_die_boundary
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set_io_pin_constraint -region left:0-[expr {$deskew_bottom - $block_macro_halo}] \
  -pin_names [port_names {serdes_rx_* link_rx_clk link_rx_rst_n}]
set_io_pin_constraint -region right:0-[expr {$keepout_y - $block_gap}] \
  -pin_names [port_names {serdes_tx_* link_tx_clk link_tx_rst_n llr_*}]
set node_x [grid_up [expr {$block_west_strip + $block_gap}]]
foreach inst $nodes {
  set stream fft[lsearch $nodes $inst]_*
  set_io_pin_constraint -region bottom:$node_x-[expr {$node_x + $node_width}] -pin_names [port_names $stream]
  set node_x [expr {$node_x + $node_pitch}]
}
set_io_pin_constraint -region bottom:* \
  -pin_names [port_names {coef_* core_rst_n chain_head chain_tail chip_index scan_en test_mode scan_in* scan_out* status_*}]
place_pins -hor_layers $block_side_layer -ver_layers $block_bottom_layer \
  -exclude top:* -exclude right:$keepout_y-$height
