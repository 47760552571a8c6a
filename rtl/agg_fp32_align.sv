// ============================================================================
// agg_fp32_align.sv : FP32 adder stage 1, order and align
// ============================================================================
module agg_fp32_align (
  input  logic        clk,
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic        aligned_nan,
  output logic        aligned_infinite,
  output logic        aligned_sign,
  output logic        aligned_subtract,
  output logic [7:0]  aligned_exponent,
  output logic [23:0] aligned_large,
  output logic [26:0] aligned_small
);

  logic [7:0]  augend_biased;
  logic [7:0]  addend_biased;
  logic        augend_normal;
  logic        addend_normal;
  logic [7:0]  augend_exponent;
  logic [7:0]  addend_exponent;
  logic [23:0] augend_significand;
  logic [23:0] addend_significand;
  logic        augend_nan;
  logic        addend_nan;
  logic        augend_infinite;
  logic        addend_infinite;
  logic        augend_larger;
  logic [7:0]  augend_lead;
  logic [7:0]  addend_lead;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [7:0]  large_exponent;
  logic        large_sign;
  logic [25:0] shifted;
  logic [23:0] lost;
  logic        sticky;
  logic        nan_next;
  logic        infinite_next;

  // Unpack
  assign augend_biased      = augend[30:23];
  assign addend_biased      = addend[30:23];
  assign augend_normal      = |augend_biased;
  assign addend_normal      = |addend_biased;
  assign augend_exponent    = augend_normal ? augend_biased : 8'd1;
  assign addend_exponent    = addend_normal ? addend_biased : 8'd1;
  assign augend_significand = {augend_normal, augend[22:0]};
  assign addend_significand = {addend_normal, addend[22:0]};

  // Special operands
  assign augend_nan      = (&augend_biased) & (|augend[22:0]);
  assign addend_nan      = (&addend_biased) & (|addend[22:0]);
  assign augend_infinite = (&augend_biased) & ~(|augend[22:0]);
  assign addend_infinite = (&addend_biased) & ~(|addend[22:0]);
  assign nan_next        = augend_nan | addend_nan | (augend_infinite & addend_infinite & (augend[31] ^ addend[31]));
  assign infinite_next   = augend_infinite | addend_infinite;

  // Order by magnitude
  // The full magnitude compare keeps the difference of stage 2 non-negative, so no result negation is needed.
  assign augend_larger     = augend[30:0] >= addend[30:0];
  assign augend_lead       = augend_exponent - addend_exponent;
  assign addend_lead       = addend_exponent - augend_exponent;
  assign distance          = augend_larger ? augend_lead : addend_lead;
  assign large_significand = augend_larger ? augend_significand : addend_significand;
  assign small_significand = augend_larger ? addend_significand : augend_significand;
  assign large_exponent    = augend_larger ? augend_exponent : addend_exponent;
  assign large_sign        = augend_larger ? augend[31] : addend[31];

  // Alignment shift
  // At 26 places or more the whole significand lies below the round bit and only sets the sticky bit.
  assign shift   = (distance > 8'd26) ? 5'd26 : distance[4:0];
  assign shifted = {small_significand, 2'b00} >> shift;

  // Sticky bit
  always_comb begin
    for (int index = 0; index < 24; index++) begin
      lost[index] = small_significand[index] & (index + 2 < int'(shift));
    end
  end

  assign sticky = |lost;

  // Stage register
  always_ff @(posedge clk) begin
    aligned_nan      <= nan_next;
    aligned_infinite <= infinite_next;
    aligned_sign     <= large_sign;
    aligned_subtract <= augend[31] ^ addend[31];
    aligned_exponent <= large_exponent;
    aligned_large    <= large_significand;
    aligned_small    <= {shifted, sticky};
  end

endmodule
