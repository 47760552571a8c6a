// ============================================================================
// agg_fp32_add.sv : FP32 adder stage 2, add and count zeros
// ============================================================================
module agg_fp32_add (
  input  logic        clk,
  input  logic        aligned_nan,
  input  logic        aligned_infinite,
  input  logic        aligned_sign,
  input  logic        aligned_subtract,
  input  logic [7:0]  aligned_exponent,
  input  logic [23:0] aligned_large,
  input  logic [26:0] aligned_small,
  output logic        added_nan,
  output logic        added_infinite,
  output logic        added_sign,
  output logic        added_subtract,
  output logic [7:0]  added_exponent,
  output logic [27:0] added_total,
  output logic [4:0]  added_shift
);

  logic [27:0]     large_term;
  logic [27:0]     small_term;
  logic [27:0]     total;
  logic [26:0]     limit;
  logic [31:0]     marked;
  logic [7:0]      group_zero;
  logic [7:0][1:0] group_count;
  logic [4:0]      shift;

  // Add or subtract
  // Bit 27 is the carry, bits 26 to 3 the significand, then guard, round and sticky.
  assign large_term = {1'b0, aligned_large, 3'b000};
  assign small_term = {1'b0, aligned_small} ^ {28{aligned_subtract}};
  assign total      = large_term + small_term + {27'd0, aligned_subtract};

  // Subnormal limit
  // A marker bit at the position of exponent 1 stops the count there, so the normalize shift never takes the
  // exponent below 1 and a subnormal result needs no further correction.
  always_comb begin
    for (int index = 0; index < 27; index++) begin
      limit[index] = aligned_exponent == 8'(27 - index);
    end
  end

  assign marked = {total[26:0] | limit, 5'b11111};

  // Leading zero count
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_zero[group]  = ~(|marked[4*group +: 4]);
      group_count[group] = marked[4*group+3] ? 2'd0 : marked[4*group+2] ? 2'd1 : marked[4*group+1] ? 2'd2 : 2'd3;
    end
  end

  always_comb begin
    shift = 5'd0;
    for (int group = 0; group < 8; group++) begin
      if (!group_zero[group]) begin
        shift = {3'(7 - group), group_count[group]};
      end
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    added_nan      <= aligned_nan;
    added_infinite <= aligned_infinite;
    added_sign     <= aligned_sign;
    added_subtract <= aligned_subtract;
    added_exponent <= aligned_exponent;
    added_total    <= total;
    added_shift    <= shift;
  end

endmodule
