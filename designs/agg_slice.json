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
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "agg_slice_tb",
    "files": ["tb/agg_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases/slice_vectors.hex"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=corners",
      "+test=reset",
      "+test=reset_lengths",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/agg_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/agg_slice/config.mk",
    "sdc": ["constraints/agg_slice_func.sdc"]
  },
  "goal": {"figure": "bench_latency_cycles", "claimed": 6},
  "lineage": {"kind": "own", "documents": []}
}
