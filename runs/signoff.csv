name,figure,value
mud_node,bench_chain_hop_cycles,3
mud_node,bench_subcarrier_cycles,22
mud_node,cell_area_um2,19592.7
mud_node,core_area_um2,59163.5
mud_node,die_area_um2,59163.5
mud_node,excepted_endpoints,17499
mud_node,exceptions,8
mud_node,hold_slack_ns,0.011006
mud_node,max_delays_ns,3.6169
mud_node,period_ns,0.72338
mud_node,power_mw,215.307
mud_node,setup_slack_ns,0.018201
mud_node,synth_cells,73259
mud_node,timed_endpoints,56185
mud_node,wire_length_um,887715
