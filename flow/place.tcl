source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

flow_load floorplan slow
set_routing_layers -signal $block_signal_layers -clock $block_clock_layers

# SCAN CHAINS
# A first placement without timing gives the flops their places, by which the chains are stitched.
global_placement -density $block_place_density
scan_stitch $block_scan_clocks

# PLACEMENT
global_placement -timing_driven -skip_initial_place -density $block_place_density
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

flow_save placed
