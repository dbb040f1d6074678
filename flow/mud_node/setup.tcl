# MACROS
set block_srams {fakeram_256x64}
set block_hardened {}

# OUTLINE
# Height over width, and the utilization of the final layout: cells, taps, end caps and macros over
# the core. Repair and the clock tree add cells after the floorplan, so the outline is sized for the
# scan netlist times block_growth. At LANES = 6 the cells grew from 12,889 um2 in the scan netlist to
# some 19,780 um2 in the final layout (1.535, run 18's first layout, which 1.52 took to 62.13%), mostly in
# buffers for the 60 ps transition limit, the clock tree and hold buffers.
set block_aspect 1.15
set block_utilization 0.62
set block_growth 1.54

# MACRO ARRANGEMENT
set block_column_macros 5          ;# in each of the west and east columns
set block_row_macros 7             ;# in each of the two north rows
set block_macro_halo 2.0           ;# rows kept clear around every macro

# PINS
# Chain and scan ports share the band south of the macro columns, chain_in and scan_in on the west
# edge, chain_out and scan_out on the east edge at the same heights.
set block_side_layer M4
set block_bottom_layer M5
set block_pin_pitch 0.192
set block_band_start 1.0

# LAYERS AND TAPS
set block_signal_layers M2-M6
set block_clock_layers M2-M6
set block_tap_distance 25

# PLACEMENT
set block_place_density 0.65

# SCAN
# Chains by clock, numbered as the scan ports
set block_scan_chains 16
set block_scan_clocks [dict create core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}]
set block_scan_exclude {}
