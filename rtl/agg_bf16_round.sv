// ============================================================================
// agg_bf16_round.sv : FP32 sum rounded to BF16
// ============================================================================
module agg_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic round_up;

  // Round to nearest even
  // Sums are always canonical, so a NaN (0x7FC00000) gives 0x7FC0 with no special case, and a carry into the
  // exponent field gives infinity from the largest values.
  assign round_up = value[15] & ((|value[14:0]) | value[16]);
  assign rounded  = {value[31], value[30:16] + {14'd0, round_up}};

endmodule
