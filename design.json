{
  "top": "tignish_spe",
  "files": [
    "rtl/spe_pkg.sv",
    "rtl/spe_clock_gate.sv",
    "rtl/spe_sync.sv",
    "rtl/spe_reset_sync.sv",
    "rtl/spe_sram.sv",
    "rtl/spe_input.sv",
    "rtl/spe_power.sv",
    "rtl/spe_log2.sv",
    "rtl/spe_antilog.sv",
    "rtl/spe_detector.sv",
    "rtl/spe_state.sv",
    "rtl/spe_trace.sv",
    "rtl/spe_hist_merge.sv",
    "rtl/spe_hist_update.sv",
    "rtl/spe_hist_drain.sv",
    "rtl/spe_control.sv",
    "rtl/spe_apb.sv",
    "rtl/spe_cdc.sv",
    "rtl/tignish_spe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "tignish_spe_tb",
    "files": [
      "tb/fakeram7_256x256.sv",
      "tb/tignish_spe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=commit",
      "+test=backpressure",
      "+test=start_error",
      "+test=qp_decay",
      "+test=saturation",
      "+test=readout_gaps +seed=3",
      "+test=readout_gaps +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spe_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tignish_spe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
