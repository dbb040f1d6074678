{
  "top": "mud_top",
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
    "rtl/mud_node.sv",
    "rtl/mud_sram_2c_128x64.sv",
    "rtl/mud_axis_slice.sv",
    "rtl/mud_coef_distributor.sv",
    "rtl/mud_deskew.sv",
    "rtl/mud_chain_source.sv",
    "rtl/mud_chain_sink.sv",
    "rtl/mud_serdes_tx.sv",
    "rtl/mud_normalize.sv",
    "rtl/mud_demap.sv",
    "rtl/mud_top.sv"
  ],
  "inc": [],
  "defines": [
    "MUD_LANES=10"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.72338,
      "target_ns": 0.72338
    },
    {
      "port": "link_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "link_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mud_top_tb",
    "files": [
      "tb/mud_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=top_workload_tail,top_symbol_rate +seed=1",
      "+test=normal +case=top_pair_head,top_slot_lag,top_slot_ahead,top_pair_reload +seed=2 +coef_pct=100",
      "+test=normal +case=top_pair_tail,top_cut_subcarrier,top_missing_first_word +seed=3 +coef_delay=400",
      "+test=normal +case=top_dr5_tail,top_one_symbol_tail,top_cut_slot_start +seed=4 +fft_pct=40 +rx_pct=60 +llr_pct=75",
      "+test=normal +case=top_alone,top_overflow_rejoin,top_overflow_end,top_cut_first_slot +seed=5 +llr_pct=50",
      "+test=overflow +case=top_upstream_tail +seed=6 +slot=2",
      "+test=upstream +case=top_upstream_tail +seed=7",
      "+test=late_after_loss +case=top_upstream_tail +seed=13 +slot=2",
      "+test=resets_tail +case=top_upstream_tail +seed=8",
      "+test=resets_head +case=top_upstream_head +seed=9",
      "+test=sweep_tail +case=top_upstream_tail +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=sweep_head +case=top_upstream_head +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ],
    "defines": [
      "MUD_LANES=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "mud_node"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mud_top_l10/setup.tcl",
    "sdc": [
      "constraints/mud_top.sdc"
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
