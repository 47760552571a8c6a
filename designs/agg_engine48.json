{
  "top": "agg_engine",
  "files": [
    "rtl/agg_pkg.sv",
    "rtl/agg_clock_gate.sv",
    "rtl/agg_sync.sv",
    "rtl/agg_reset_sync.sv",
    "rtl/agg_reset_stretch.sv",
    "rtl/agg_regfile.sv",
    "rtl/agg_fp32_align.sv",
    "rtl/agg_fp32_add.sv",
    "rtl/agg_fp32_normalize.sv",
    "rtl/agg_bf16_round.sv",
    "rtl/agg_slice.sv",
    "rtl/agg_ring_node.sv",
    "rtl/agg_ring_crossing.sv",
    "rtl/agg_ring.sv",
    "rtl/agg_ingress.sv",
    "rtl/agg_slot_state.sv",
    "rtl/agg_revision.sv",
    "rtl/agg_registers.sv",
    "rtl/agg_dispatch.sv",
    "rtl/agg_collector.sv",
    "rtl/agg_engine.sv"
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
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agg_engine_tb",
    "files": [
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
    "fakeregfile_128x64",
    "agg_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agg_engine48/config.mk",
    "sdc": [
      "constraints/agg_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}