source [file join [file dirname [info script]] common.tcl]

set test_controls held
flow_load placed slow
set_routing_layers -signal $block_signal_layers -clock $block_clock_layers
estimate_parasitics -placement

# TIMING AT SS WITH THE GRADE
puts "\n== timing: func mode, SS, long-life grade, ideal clocks, placement parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format short -slack_max 0
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# AREA
puts "\n== area"
report_design_area

# CONGESTION
puts "\n== congestion: global route estimate"
global_route -allow_congestion -congestion_report_file [file join $flow_build placed_congestion.rpt] -verbose
