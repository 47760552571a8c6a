// ============================================================================
// agg_engine_tb_float.sv : integer FP32 and BF16 reference arithmetic
// ============================================================================
`timescale 1ns / 1ps

package agg_engine_tb_float;

  localparam logic [31:0] FP32_CANONICAL_NAN = 32'h7FC00000;
  localparam logic [31:0] FP32_NEGATIVE_ZERO = 32'h80000000;
  localparam logic [15:0] BF16_CANONICAL_NAN = 16'h7FC0;

  function automatic logic fp32_is_nan(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic logic [31:0] bf16_widen(input logic [15:0] value);
    return {value, 16'h0000};
  endfunction

  // ==========================================================================
  // FP32 add, round to nearest even
  // ==========================================================================
  // Significands carry 30 extra low bits, so guard, round and sticky stay
  // exact after alignment; any bit shifted out below them sets bit 0.
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic        sign_a;
    logic        sign_b;
    logic        sign_big;
    logic [7:0]  field_a;
    logic [7:0]  field_b;
    logic [23:0] significand_a;
    logic [23:0] significand_b;
    logic [23:0] significand_big;
    logic [23:0] significand_small;
    int          exponent_a;
    int          exponent_b;
    int          exponent;
    int          shift;
    int          leading_bit;
    logic [63:0] wide_big;
    logic [63:0] wide_small;
    logic [63:0] wide_small_full;
    logic [63:0] sum;
    logic        sticky;
    logic        guard;
    logic        lsb;
    logic [24:0] rounded;
    logic [7:0]  result_field;

    sign_a  = a[31];
    sign_b  = b[31];
    field_a = a[30:23];
    field_b = b[30:23];

    // Special operands
    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_CANONICAL_NAN;
    end
    if ((field_a == 8'hFF) && (field_b == 8'hFF)) begin
      return (sign_a != sign_b) ? FP32_CANONICAL_NAN : a;
    end
    if (field_a == 8'hFF) begin
      return a;
    end
    if (field_b == 8'hFF) begin
      return b;
    end
    if ((a[30:0] == 31'd0) && (b[30:0] == 31'd0)) begin
      return {sign_a & sign_b, 31'd0};
    end
    if (a[30:0] == 31'd0) begin
      return b;
    end
    if (b[30:0] == 31'd0) begin
      return a;
    end

    // Operands
    significand_a = {field_a != 8'd0, a[22:0]};
    significand_b = {field_b != 8'd0, b[22:0]};
    exponent_a    = (field_a == 8'd0) ? 1 : int'(field_a);
    exponent_b    = (field_b == 8'd0) ? 1 : int'(field_b);

    if (a[30:0] >= b[30:0]) begin
      sign_big          = sign_a;
      significand_big   = significand_a;
      significand_small = significand_b;
      exponent          = exponent_a;
      shift             = exponent_a - exponent_b;
    end else begin
      sign_big          = sign_b;
      significand_big   = significand_b;
      significand_small = significand_a;
      exponent          = exponent_b;
      shift             = exponent_b - exponent_a;
    end

    // Alignment
    wide_big        = {10'd0, significand_big, 30'd0};
    wide_small_full = {10'd0, significand_small, 30'd0};
    if (shift >= 60) begin
      wide_small = 64'd1;
    end else begin
      wide_small = wide_small_full >> shift;
      if ((wide_small << shift) != wide_small_full) begin
        wide_small = wide_small | 64'd1;
      end
    end

    // Add or subtract magnitudes
    if (sign_a == sign_b) begin
      sum = wide_big + wide_small;
    end else begin
      sum = wide_big - wide_small;
    end
    if (sum == 64'd0) begin
      return 32'h00000000;
    end

    // Normalize to bit 53, stopping at the subnormal exponent
    leading_bit = 63;
    while (!sum[leading_bit]) begin
      leading_bit = leading_bit - 1;
    end
    if (leading_bit > 53) begin
      sticky   = sum[0];
      sum      = sum >> 1;
      sum[0]   = sum[0] | sticky;
      exponent = exponent + 1;
    end else begin
      while ((leading_bit < 53) && (exponent > 1)) begin
        sum         = sum << 1;
        leading_bit = leading_bit + 1;
        exponent    = exponent - 1;
      end
    end

    // Round
    lsb     = sum[30];
    guard   = sum[29];
    sticky  = (sum[28:0] != 29'd0);
    rounded = {1'b0, sum[53:30]};
    if (guard && (sticky || lsb)) begin
      rounded = rounded + 25'd1;
    end
    if (rounded[24]) begin
      rounded  = rounded >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {sign_big, 8'hFF, 23'd0};
    end
    result_field = rounded[23] ? 8'(exponent) : 8'd0;
    return {sign_big, result_field, rounded[22:0]};
  endfunction

  // ==========================================================================
  // FP32 to BF16, round to nearest even
  // ==========================================================================
  function automatic logic [15:0] fp32_to_bf16(input logic [31:0] value);
    logic [15:0] upper;
    logic [15:0] lower;

    if (fp32_is_nan(value)) begin
      return BF16_CANONICAL_NAN;
    end
    upper = value[31:16];
    lower = value[15:0];
    if ((lower > 16'h8000) || ((lower == 16'h8000) && upper[0])) begin
      upper = upper + 16'd1;
    end
    return upper;
  endfunction

endpackage
