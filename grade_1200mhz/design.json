{
  "top": "raffia_dpd",
  "files": [
    "build/grade_1200mhz/src/rtl/dpd_sync.sv",
    "build/grade_1200mhz/src/rtl/dpd_reset_sync.sv",
    "build/grade_1200mhz/src/rtl/dpd_clock_mux.sv",
    "build/grade_1200mhz/src/rtl/dpd_clock_gate.sv",
    "build/grade_1200mhz/src/rtl/dpd_gain_table.sv",
    "build/grade_1200mhz/src/rtl/dpd_apb_regs.sv",
    "build/grade_1200mhz/src/rtl/dpd_branch_sum.sv",
    "build/grade_1200mhz/src/rtl/dpd_complex_multiply.sv",
    "build/grade_1200mhz/src/rtl/dpd_config_pipeline.sv",
    "build/grade_1200mhz/src/rtl/dpd_config_sync.sv",
    "build/grade_1200mhz/src/rtl/dpd_datapath.sv",
    "build/grade_1200mhz/src/rtl/dpd_index_history.sv",
    "build/grade_1200mhz/src/rtl/dpd_interpolate.sv",
    "build/grade_1200mhz/src/rtl/dpd_lag_select.sv",
    "build/grade_1200mhz/src/rtl/dpd_magnitude.sv",
    "build/grade_1200mhz/src/rtl/dpd_product_tree.sv",
    "build/grade_1200mhz/src/rtl/dpd_round_saturate.sv",
    "build/grade_1200mhz/src/rtl/dpd_sample_history.sv",
    "build/grade_1200mhz/src/rtl/dpd_table_address.sv",
    "build/grade_1200mhz/src/rtl/dpd_trap_state.sv",
    "build/grade_1200mhz/src/rtl/raffia_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dpd",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/grade_1200mhz/src/tb/raffia_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=lags +period_ns=0.833",
      "+test=commit +period_ns=0.833",
      "+test=apb +period_ns=0.833",
      "+test=dpd_reset +period_ns=0.833",
      "+test=apb_reset +period_ns=0.833",
      "+test=both_resets +period_ns=0.833",
      "+test=handshake_reset +period_ns=0.833",
      "+test=trap +period_ns=0.833",
      "+test=saturation +period_ns=0.833",
      "+test=vectors +period_ns=0.833",
      "+test=random +seed=7 +period_ns=0.833"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/grade_1200mhz/src/model/raffia_dpd_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1200mhz.mk",
    "sdc": [
      "constraints/grade_1200mhz/raffia_dpd_flow.sdc"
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
