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
    "top": "agg_engine_tb",
    "files": [
      "rtl/agg_sync.sv",
      "rtl/agg_reset_sync.sv",
      "rtl/agg_reset_stretch.sv",
      "rtl/agg_ring_node.sv",
      "rtl/agg_ring_crossing.sv",
      "rtl/agg_ring.sv",
      "rtl/agg_ingress.sv",
      "rtl/agg_slot_state.sv",
      "rtl/agg_revision.sv",
      "rtl/agg_registers.sv",
      "rtl/agg_dispatch.sv",
      "rtl/agg_collector.sv",
      "rtl/agg_engine.sv",
      "tb/agg_engine_tb_float.sv",
      "tb/agg_engine_tb_model.sv",
      "tb/agg_engine_tb_traffic.sv",
      "tb/agg_engine_tb_monitor.sv",
      "tb/agg_engine_tb_driver.sv",
      "tb/agg_engine_tb_ring_master.sv",
      "tb/agg_engine_tb_traffic_runs.sv",
      "tb/agg_engine_tb_ring_runs.sv",
      "tb/agg_engine_tb_reset_runs.sv",
      "tb/agg_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=flip",
      "+test=handover",
      "+test=mask_change",
      "+test=short_packets",
      "+test=length",
      "+test=nan",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=handshake_reset",
      "+test=arith"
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