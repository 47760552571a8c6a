{
  "top": "agg_slice",
  "files": [
    "rtl/agg_pkg.sv",
    "rtl/agg_clock_gate.sv",
    "rtl/agg_regfile.sv",
    "rtl/agg_fp32_align.sv",
    "rtl/agg_fp32_add.sv",
    "rtl/agg_fp32_normalize.sv",
    "rtl/agg_bf16_round.sv",
    "rtl/agg_slice.sv"
  ],
  "inc": [],
  "defines": {
    "AGG_NUM_SLOTS": 48
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "agg_slice48_tb",
    "files": [
      "tb/agg_engine_tb_float.sv",
      "tb/agg_slice48_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=banks",
      "+test=unused_banks",
      "+test=reset",
      "+test=special",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/agg_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agg_slice48/config.mk",
    "sdc": [
      "constraints/agg_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 6
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}