source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

flow_load floorplan slow
set_routing_layers -signal $block_signal_layers -clock $block_clock_layers

# TIE CELLS
# Every reset synchronizer's first stage hangs on one tie-high net until repair splits it, which pulls
# the synchronizers into a line away from their groups. A tie cell for each load lets them stay put.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

# SCAN CHAINS
# A first placement without timing gives the flops their places, by which the chains are stitched.
global_placement -density $block_place_density
scan_stitch $block_scan_clocks

# PLACEMENT
global_placement -timing_driven -skip_initial_place -density $block_place_density
estimate_parasitics -placement
repair_design_all_modes
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

flow_save placed
