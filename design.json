{
  "top": "raffia_dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_gain_table.sv",
    "rtl/dpd_apb_regs.sv",
    "rtl/dpd_branch_sum.sv",
    "rtl/dpd_complex_multiply.sv",
    "rtl/dpd_config_pipeline.sv",
    "rtl/dpd_config_sync.sv",
    "rtl/dpd_datapath.sv",
    "rtl/dpd_index_history.sv",
    "rtl/dpd_interpolate.sv",
    "rtl/dpd_lag_select.sv",
    "rtl/dpd_magnitude.sv",
    "rtl/dpd_product_tree.sv",
    "rtl/dpd_round_saturate.sv",
    "rtl/dpd_sample_history.sv",
    "rtl/dpd_table_address.sv",
    "rtl/dpd_trap_state.sv",
    "rtl/raffia_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dpd",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dpd_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "raffia_dpd_tb",
    "files": [
      "tb/raffia_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lags",
      "+test=commit",
      "+test=apb",
      "+test=dpd_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=handshake_reset",
      "+test=trap",
      "+test=saturation",
      "+test=vectors",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/raffia_dpd_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/raffia_dpd_flow.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
