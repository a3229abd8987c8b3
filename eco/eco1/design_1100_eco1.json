{
  "top": "rcmd",
  "files": [
    "build/eco1_src/rtl/rcmd_pkg.sv",
    "build/eco1_src/rtl/clock_gate.sv",
    "build/eco1_src/rtl/reset_sync.sv",
    "build/eco1_src/rtl/sync_2ff.sv",
    "build/eco1_src/rtl/hist_ram.sv",
    "build/eco1_src/rtl/row_ram.sv",
    "build/eco1_src/rtl/coef_intake.sv",
    "build/eco1_src/rtl/zero_qp.sv",
    "build/eco1_src/rtl/hist_lane.sv",
    "build/eco1_src/rtl/block_count.sv",
    "build/eco1_src/rtl/mode_decision.sv",
    "build/eco1_src/rtl/row_search_order.sv",
    "build/eco1_src/rtl/row_search_tree.sv",
    "build/eco1_src/rtl/row_search_sums.sv",
    "build/eco1_src/rtl/row_search_estimate.sv",
    "build/eco1_src/rtl/row_search_choice.sv",
    "build/eco1_src/rtl/row_search_inv_step.sv",
    "build/eco1_src/rtl/row_search.sv",
    "build/eco1_src/rtl/row_store.sv",
    "build/eco1_src/rtl/ahb_bridge.sv",
    "build/eco1_src/rtl/config_regs.sv",
    "build/eco1_src/rtl/rcmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco1_src/tb/rcmd_scoreboard.sv",
      "build/eco1_src/tb/rcmd_stimulus.sv",
      "build/eco1_src/tb/rcmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1_src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +hclk_period_ns=2.0",
      "+test=cases +cases_dir=build/eco1_src/tests/cases +hclk_period_ns=2.0",
      "+test=stalls +hclk_period_ns=2.0",
      "+test=lookahead +hclk_period_ns=2.0",
      "+test=forwarding +hclk_period_ns=2.0",
      "+test=config +hclk_period_ns=2.0",
      "+test=core_reset +hclk_period_ns=2.0",
      "+test=fabric_reset +hclk_period_ns=2.0",
      "+test=pairing_reset +hclk_period_ns=2.0",
      "+test=interleave +hclk_period_ns=2.0",
      "+test=random +seed=3 +hclk_period_ns=2.0",
      "+test=late_records +hclk_period_ns=2.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1_src/model/rcmd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rcmd_1100_func.sdc"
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
