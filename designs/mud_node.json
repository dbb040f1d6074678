{
  "top": "mud_node",
  "files": [
    "rtl/mud_pkg.sv",
    "rtl/mud_clock_gate.sv",
    "rtl/mud_sync.sv",
    "rtl/mud_reset_sync.sv",
    "rtl/mud_sram_256x64.sv",
    "rtl/mud_coef_store.sv",
    "rtl/mud_coef_bank.sv",
    "rtl/mud_fft_ingress.sv",
    "rtl/mud_node_config.sv",
    "rtl/mud_sequencer.sv",
    "rtl/mud_cmac_lane.sv",
    "rtl/mud_lane_array.sv",
    "rtl/mud_accumulate.sv",
    "rtl/mud_weight.sv",
    "rtl/mud_chain_join.sv",
    "rtl/mud_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.72338,
      "target_ns": 0.72338
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mud_node_tb",
    "files": [
      "tb/mud_node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=play +case=node_workload +seed=1",
      "+test=play +case=node_config +seed=2",
      "+test=play +case=node_range_grow,node_range_move,node_far_pairs,node_short_last_pairs +seed=3",
      "+test=play +case=node_dr4,node_pair_reload +seed=4",
      "+test=play +case=node_join,node_finished,node_rejoin +seed=5",
      "+test=play +case=node_basic,node_config,node_short_symbols,node_short_last_pairs +seed=6 +busy=30",
      "+test=play +case=node_workload +seed=7 +busy=60 +gaps",
      "+test=reset_edge +case=node_short_a,node_short_b,node_basic +seed=8 +stray=1 +scan_reset",
      "+test=reset_mid +case=node_short_b,node_short_a,node_config +seed=9 +stray=2 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_mid +case=node_join,node_short_a,node_join +seed=10 +cut_line=3 +verilator+rand+reset+1",
      "+test=play +case=node_range_move,node_dr4,node_basic,node_short_symbols +seed=11 +busy=90",
      "+test=play +case=node_basic,node_range_move +seed=12 +busy=95 +ready=25"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/node.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mud_node/setup.tcl",
    "sdc": [
      "constraints/mud_node.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarrier_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
