// ============================================================================
// agg_fp32_normalize.sv : FP32 adder stage 3, normalize and round
// ============================================================================
module agg_fp32_normalize (
  input  logic        clk,
  input  logic        added_nan,
  input  logic        added_infinite,
  input  logic        added_sign,
  input  logic        added_subtract,
  input  logic [7:0]  added_exponent,
  input  logic [27:0] added_total,
  input  logic [4:0]  added_shift,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  logic        carry;
  logic [26:0] normalized;
  logic [22:0] fraction;
  logic        round_bit;
  logic        sticky;
  logic [7:0]  exponent_up;
  logic [7:0]  exponent_down;
  logic [7:0]  biased;
  logic        round_up;
  logic [30:0] rounded;
  logic        overflow;
  logic        zero;
  logic        result_sign;
  logic [31:0] sum_next;

  // Normalize
  assign carry         = added_total[27];
  assign normalized    = added_total[26:0] << added_shift;
  assign fraction      = carry ? added_total[26:4] : normalized[25:3];
  assign round_bit     = carry ? added_total[3] : normalized[2];
  assign sticky        = carry ? (|added_total[2:0]) : (|normalized[1:0]);
  assign exponent_up   = added_exponent + 8'd1;
  assign exponent_down = added_exponent - {3'b000, added_shift};
  assign biased        = carry ? exponent_up : (normalized[26] ? exponent_down : 8'd0);

  // Round to nearest even
  // A carry out of the fraction moves into the exponent field, which gives the next binade, the smallest normal
  // from a subnormal, or infinity from the largest finite value.
  assign round_up = round_bit & (sticky | fraction[0]);
  assign rounded  = {biased, fraction} + {30'd0, round_up};

  // Result
  assign overflow    = carry & (added_exponent == 8'd254);
  assign zero        = ~(|added_total);
  assign result_sign = added_sign & ~(zero & added_subtract);

  always_comb begin
    if (added_nan) begin
      sum_next = CANONICAL_NAN;
    end else if (added_infinite | overflow) begin
      sum_next = {added_sign, 8'hFF, 23'd0};
    end else begin
      sum_next = {result_sign, rounded};
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

endmodule
