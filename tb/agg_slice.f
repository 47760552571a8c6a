rtl/agg_pkg.sv
rtl/agg_clock_gate.sv
rtl/agg_regfile.sv
rtl/agg_fp32_align.sv
rtl/agg_fp32_add.sv
rtl/agg_fp32_normalize.sv
rtl/agg_bf16_round.sv
rtl/agg_slice.sv
tb/models/fakeregfile_128x64.sv
tb/agg_slice_tb.sv
