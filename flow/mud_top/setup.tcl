# MACROS
# The node comes in as a hardened block: the LEF and timing views of its own run.
set block_srams {fakeregfile_128x64}
set node_build [file join [file dirname $flow_build] mud_node]
set block_hardened [dict create mud_node [dict create \
  lef [file join $node_build mud_node.lef] \
  slow [file join $node_build mud_node_slow.lib] \
  fast [file join $node_build mud_node_fast.lib]]]

# OUTLINE
# Width over height, the strips that hold top logic, and the gap around every node
set block_aspect 3.0
set block_west_strip 48.0
set block_east_strip 64.0
set block_gap 12.0
set block_keepout 60.0
set block_macro_halo 2.0

# PINS
set block_side_layer M4
set block_bottom_layer M5
set block_pin_pitch 0.192

# LAYERS AND TAPS
set block_signal_layers M2-M7
set block_clock_layers M2-M7
set block_tap_distance 25

# PLACEMENT
set block_place_density 0.65

# SCAN
# Chains 0 to 15 pass through the nodes; the top's own flops make chains 16 to 19. Synchronizer first
# stages stay out, because they may feed nothing but their second stage.
set block_scan_chains 20
set block_scan_clocks [dict create core_clk {16 17} link_rx_clk {18} link_tx_clk {19}]
set block_scan_exclude {*_sync.stage1*}
