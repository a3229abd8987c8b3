{
  "top": "rcmd",
  "files": [
    "rtl/rcmd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/hist_ram.sv",
    "rtl/row_ram.sv",
    "rtl/coef_intake.sv",
    "rtl/zero_qp.sv",
    "rtl/hist_lane.sv",
    "rtl/block_count.sv",
    "rtl/mode_decision.sv",
    "rtl/row_search_order.sv",
    "rtl/row_search_tree.sv",
    "rtl/row_search_sums.sv",
    "rtl/row_search_estimate.sv",
    "rtl/row_search_choice.sv",
    "rtl/row_search_inv_step.sv",
    "rtl/row_search.sv",
    "rtl/row_store.sv",
    "rtl/ahb_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/rcmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcmd_tb",
    "files": [
      "tb/rcmd_scoreboard.sv",
      "tb/rcmd_stimulus.sv",
      "tb/rcmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=stalls",
      "+test=lookahead",
      "+test=forwarding",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=pairing_reset",
      "+test=interleave",
      "+test=random +seed=3",
      "+test=late_records"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rcmd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rcmd_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
