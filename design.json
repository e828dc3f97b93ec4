{
  "top": "raffia_dpd",
  "files": [
    "build/base/src/rtl/dpd_sync.sv",
    "build/base/src/rtl/dpd_reset_sync.sv",
    "build/base/src/rtl/dpd_clock_mux.sv",
    "build/base/src/rtl/dpd_clock_gate.sv",
    "build/base/src/rtl/dpd_gain_table.sv",
    "build/base/src/rtl/dpd_apb_regs.sv",
    "build/base/src/rtl/dpd_branch_sum.sv",
    "build/base/src/rtl/dpd_complex_multiply.sv",
    "build/base/src/rtl/dpd_config_pipeline.sv",
    "build/base/src/rtl/dpd_config_sync.sv",
    "build/base/src/rtl/dpd_datapath.sv",
    "build/base/src/rtl/dpd_index_history.sv",
    "build/base/src/rtl/dpd_interpolate.sv",
    "build/base/src/rtl/dpd_lag_select.sv",
    "build/base/src/rtl/dpd_magnitude.sv",
    "build/base/src/rtl/dpd_product_tree.sv",
    "build/base/src/rtl/dpd_round_saturate.sv",
    "build/base/src/rtl/dpd_sample_history.sv",
    "build/base/src/rtl/dpd_table_address.sv",
    "build/base/src/rtl/dpd_trap_state.sv",
    "build/base/src/rtl/raffia_dpd.sv"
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
      "build/base/src/tb/raffia_dpd_tb.sv"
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
