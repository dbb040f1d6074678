source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

flow_start [file join $flow_build synth.v] slow

# Flops become scan flops before the outline is sized, so that it counts their area.
scan_swap $block_scan_exclude

source [file join $flow_dir $flow_block floorplan.tcl]
flow_save floorplan
