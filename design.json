{
  "top": "seg_top",
  "files": [
    "rtl/seg_pkg.sv",
    "rtl/seg_activity.sv",
    "rtl/seg_burst_reader.sv",
    "rtl/seg_clock_gate.sv",
    "rtl/seg_config.sv",
    "rtl/seg_context.sv",
    "rtl/seg_delay.sv",
    "rtl/seg_divider.sv",
    "rtl/seg_drift.sv",
    "rtl/seg_egress.sv",
    "rtl/seg_event.sv",
    "rtl/seg_ingress.sv",
    "rtl/seg_peak.sv",
    "rtl/seg_pipeline.sv",
    "rtl/seg_ram_2048x39.sv",
    "rtl/seg_ram_256x128.sv",
    "rtl/seg_ram_64x64_2c.sv",
    "rtl/seg_rescale.sv",
    "rtl/seg_reset_tree.sv",
    "rtl/seg_sqrt.sv",
    "rtl/seg_square.sv",
    "rtl/seg_sum.sv",
    "rtl/seg_sync.sv",
    "rtl/seg_top.sv",
    "rtl/seg_ttest.sv",
    "rtl/seg_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "link_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seg_tb",
    "files": [
      "tb/seg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=workload +ready=drops +seed=2 +idle=10",
      "+case=hazards +idle=20 +seed=6",
      "+case=hazards +ready=drops +seed=7",
      "+case=limits",
      "+case=limits +ready=drops +seed=11 +idle=10",
      "+case=reset_link +seed=3 +idle=20",
      "+case=reset_link +ready=drops +seed=8",
      "+case=reset_core +seed=4",
      "+case=reset_core +ready=drops +seed=5",
      "+case=reset_core +ready=hold +seed=9",
      "+case=backpressure +ready=hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/seg_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/seg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": 68
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}