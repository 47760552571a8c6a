// ============================================================================
// agg_range.f : sources of the slot range testbench
// ============================================================================
rtl/agg_pkg.sv
rtl/agg_clock_gate.sv
rtl/agg_sync.sv
rtl/agg_reset_sync.sv
rtl/agg_reset_stretch.sv
rtl/agg_regfile.sv
rtl/agg_fp32_align.sv
rtl/agg_fp32_add.sv
rtl/agg_fp32_normalize.sv
rtl/agg_bf16_round.sv
rtl/agg_slice.sv
rtl/agg_ingress.sv
rtl/agg_slot_state.sv
rtl/agg_revision.sv
rtl/agg_registers.sv
rtl/agg_dispatch.sv
rtl/agg_collector.sv
rtl/agg_ring_node.sv
rtl/agg_ring_crossing.sv
rtl/agg_ring.sv
rtl/agg_engine.sv
tb/models/fakeregfile_128x64.sv
tb/agg_range_tb.sv
