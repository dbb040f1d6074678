name,figure,value
mud_node,bench_chain_hop_cycles,3
mud_node,bench_subcarrier_cycles,22
mud_node,cell_area_um2,19381.2
mud_node,core_area_um2,60221.7
mud_node,die_area_um2,60221.7
mud_node,excepted_endpoints,17708
mud_node,exceptions,8
mud_node,hold_slack_ns,0.010452
mud_node,max_delays_ns,3.6169
mud_node,period_ns,0.72338
mud_node,power_mw,216.331
mud_node,setup_slack_ns,0.019421
mud_node,synth_cells,74338
mud_node,timed_endpoints,56812
mud_node,wire_length_um,877715
mud_node_l10,bench_chain_hop_cycles,3
mud_node_l10,bench_subcarrier_cycles,13
mud_node_l10,cell_area_um2,23501
mud_node_l10,core_area_um2,66288.8
mud_node_l10,die_area_um2,66288.8
mud_node_l10,excepted_endpoints,19299
mud_node_l10,exceptions,8
mud_node_l10,hold_slack_ns,0.011828
mud_node_l10,max_delays_ns,3.6169
mud_node_l10,period_ns,0.72338
mud_node_l10,power_mw,241.734
mud_node_l10,setup_slack_ns,0.014567
mud_node_l10,synth_cells,93491
mud_node_l10,timed_endpoints,61585
mud_node_l10,wire_length_um,1.06469e+06
mud_top,bench_subcarrier_cycles,22
mud_top,cell_area_um2,7864.89
mud_top,core_area_um2,385231
mud_top,die_area_um2,385231
mud_top,excepted_endpoints,10236
mud_top,exceptions,10
mud_top,hold_slack_ns,0.007653
mud_top,max_delays_ns,3.6169
mud_top,period_ns,0.72338
mud_top,power_mw,949.722
mud_top,setup_slack_ns,0.011805
mud_top,synth_cells,26095
mud_top,timed_endpoints,31726
mud_top,wire_length_um,396976
mud_top_l10,bench_subcarrier_cycles,13
mud_top_l10,cell_area_um2,7927.29
mud_top_l10,core_area_um2,418265
mud_top_l10,die_area_um2,418265
mud_top_l10,excepted_endpoints,10236
mud_top_l10,exceptions,10
mud_top_l10,hold_slack_ns,0.006608
mud_top_l10,max_delays_ns,3.6169
mud_top_l10,period_ns,0.72338
mud_top_l10,power_mw,1054.41
mud_top_l10,setup_slack_ns,0.012381
mud_top_l10,synth_cells,25968
mud_top_l10,timed_endpoints,31726
mud_top_l10,wire_length_um,398599
