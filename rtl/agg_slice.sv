// ============================================================================
// agg_slice.sv : one 64-bit lane group of the engine
// ============================================================================
module agg_slice
  import agg_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                req_valid,
  input  logic                req_accumulate,
  input  logic                req_emit,
  input  logic [ROW_BITS-1:0] req_row,
  input  logic [63:0]         req_data,
  output logic                rsp_valid,
  output logic [63:0]         rsp_data,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  localparam int          LANES         = 4;
  localparam int          SLOT_BANKS    = (NUM_SLOTS + 15) / 16;
  localparam int          BANKS         = 2 * SLOT_BANKS;
  localparam int          BANK_BITS     = ROW_BITS - 7;
  localparam int          MACROS        = 2 * BANKS;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // Bank code {copy, slot[5:4]} of a bank. Above 32 slots slot[5:4] takes
  // the values 0 to 2 only, and a row with slot[5:4] = 3 reaches no macro.
  function automatic logic [BANK_BITS-1:0] bank_code(input int bank);
    return BANK_BITS'((bank / SLOT_BANKS) * 2 ** (BANK_BITS - 1) + bank % SLOT_BANKS);
  endfunction

  logic                    reset;

  logic                    s0_valid;
  logic                    s0_accumulate;
  logic                    s0_emit;
  logic [ROW_BITS-1:0]     s0_row;
  logic [63:0]             s0_data;
  logic [BANK_BITS-1:0]    s0_bank;

  logic                    s1_valid;
  logic                    s1_accumulate;
  logic                    s1_emit;
  logic [ROW_BITS-1:0]     s1_row;
  logic [LANES-1:0][15:0]  s1_input;
  logic [BANK_BITS-1:0]    s1_bank;
  logic                    s1_enable;
  logic                    s1_clock;

  logic [BANKS-1:0]        read_enable;
  logic [BANKS-1:0]        write_enable;
  logic [MACROS-1:0][63:0] read_data;
  logic [LANES-1:0][31:0]  stored;
  logic                    result_hit;
  logic                    written_hit;
  logic [LANES-1:0][31:0]  operand_next;

  logic                    s2_valid;
  logic                    s2_emit;
  logic [ROW_BITS-1:0]     s2_row;
  logic [LANES-1:0][31:0]  s2_operand;
  logic [LANES-1:0][15:0]  s2_addend;
  logic                    s2_enable;
  logic                    s2_clock;

  logic                    s3_valid;
  logic                    s3_emit;
  logic [ROW_BITS-1:0]     s3_row;
  logic                    s3_enable;
  logic                    s3_clock;
  logic [LANES-1:0]        aligned_nan;
  logic [LANES-1:0]        aligned_infinite;
  logic [LANES-1:0]        aligned_sign;
  logic [LANES-1:0]        aligned_subtract;
  logic [LANES-1:0][7:0]   aligned_exponent;
  logic [LANES-1:0][23:0]  aligned_large;
  logic [LANES-1:0][26:0]  aligned_small;

  logic                    s4_valid;
  logic                    s4_emit;
  logic [ROW_BITS-1:0]     s4_row;
  logic                    s4_enable;
  logic                    s4_clock;
  logic [LANES-1:0]        added_nan;
  logic [LANES-1:0]        added_infinite;
  logic [LANES-1:0]        added_sign;
  logic [LANES-1:0]        added_subtract;
  logic [LANES-1:0][7:0]   added_exponent;
  logic [LANES-1:0][27:0]  added_total;
  logic [LANES-1:0][4:0]   added_shift;

  logic                    result_valid;
  logic                    result_emit;
  logic [ROW_BITS-1:0]     result_row;
  logic [LANES-1:0][31:0]  result_sum;
  logic [BANK_BITS-1:0]    result_bank;
  logic                    result_enable;
  logic                    result_clock;

  logic                    written_valid;
  logic [ROW_BITS-1:0]     written_row;
  logic [LANES-1:0][31:0]  written_sum;
  logic                    written_enable;
  logic                    written_clock;
  logic [LANES-1:0][15:0]  rounded;

  assign reset    = !core_rst_n;
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (reset) begin
      s0_valid      <= 1'b0;
      s1_valid      <= 1'b0;
      s2_valid      <= 1'b0;
      s3_valid      <= 1'b0;
      s4_valid      <= 1'b0;
      result_valid  <= 1'b0;
      written_valid <= 1'b0;
      rsp_valid     <= 1'b0;
    end else begin
      s0_valid      <= req_valid;
      s1_valid      <= s0_valid;
      s2_valid      <= s1_valid;
      s3_valid      <= s2_valid;
      s4_valid      <= s3_valid;
      result_valid  <= s4_valid;
      written_valid <= result_valid;
      rsp_valid     <= result_valid & result_emit;
    end
  end

  // Control pipeline
  always_ff @(posedge core_clk) begin
    s0_accumulate <= req_accumulate;
    s0_emit       <= req_emit;
    s0_row        <= req_row;
    s1_accumulate <= s0_accumulate;
    s1_emit       <= s0_emit;
    s1_row        <= s0_row;
    s2_emit       <= s1_emit;
    s2_row        <= s1_row;
    s3_emit       <= s2_emit;
    s3_row        <= s2_row;
    s4_emit       <= s3_emit;
    s4_row        <= s3_row;
    result_emit   <= s4_emit;
    result_row    <= s4_row;
    written_row   <= result_row;
  end

  // Clock gates
  // Each enable includes the reset, so that every gated flop is clocked while the reset is asserted.
  assign s1_enable      = s0_valid | reset;
  assign s2_enable      = s1_valid | reset;
  assign s3_enable      = s2_valid | reset;
  assign s4_enable      = s3_valid | reset;
  assign result_enable  = s4_valid | reset;
  assign written_enable = result_valid | reset;

  agg_clock_gate u_gate_s1 (
    .clk         (core_clk),
    .enable      (s1_enable),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  agg_clock_gate u_gate_s2 (
    .clk         (core_clk),
    .enable      (s2_enable),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  agg_clock_gate u_gate_s3 (
    .clk         (core_clk),
    .enable      (s3_enable),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  agg_clock_gate u_gate_s4 (
    .clk         (core_clk),
    .enable      (s4_enable),
    .test_enable (scan_en),
    .gated_clk   (s4_clock)
  );

  agg_clock_gate u_gate_result (
    .clk         (core_clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  agg_clock_gate u_gate_written (
    .clk         (core_clk),
    .enable      (written_enable),
    .test_enable (scan_en),
    .gated_clk   (written_clock)
  );

  // --------------------------------------------------------------------------
  // S0 request and S1 read
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    s0_data <= req_data;
  end

  assign s0_bank = s0_row[ROW_BITS-1 -: BANK_BITS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_enable[bank] = s0_valid & s0_accumulate & (s0_bank == bank_code(bank));
    end
  end

  // Widened input
  // The lower half of a widened BF16 value is always zero, so only the upper half is stored.
  always_ff @(posedge s1_clock) begin
    s1_input <= s0_data;
  end

  // --------------------------------------------------------------------------
  // Register file banks
  // --------------------------------------------------------------------------
  assign result_bank = result_row[ROW_BITS-1 -: BANK_BITS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_enable[bank] = result_valid & (result_bank == bank_code(bank));
    end
  end

  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    agg_regfile u_regfile (
      .clk           (core_clk),
      .read_enable   (read_enable[index / 2]),
      .read_address  (s0_row[6:0]),
      .read_data     (read_data[index]),
      .write_enable  (write_enable[index / 2]),
      .write_address (result_row[6:0]),
      .write_data    ({result_sum[2 * (index % 2) + 1], result_sum[2 * (index % 2)]})
    );
  end

  // --------------------------------------------------------------------------
  // S2 operand
  // --------------------------------------------------------------------------
  // Bank multiplexer
  assign s1_bank = s1_row[ROW_BITS-1 -: BANK_BITS];

  if (SLOT_BANKS == 2) begin : g_four_banks
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        stored[lane] = read_data[2 * s1_bank + lane / 2][32 * (lane % 2) +: 32];
      end
    end
  end else begin : g_more_banks
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        stored[lane] = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (s1_bank == bank_code(bank)) begin
            stored[lane] = read_data[2 * bank + lane / 2][32 * (lane % 2) +: 32];
          end
        end
      end
    end
  end

  // Forwarding
  // A request four cycles behind read the row before R was written, and one five cycles behind read it on the
  // edge of the write, when the macro gives no valid data. R is younger than W and takes precedence.
  assign result_hit  = result_valid & (result_row == s1_row);
  assign written_hit = written_valid & (written_row == s1_row);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!s1_accumulate) begin
        operand_next[lane] = NEGATIVE_ZERO;
      end else if (result_hit) begin
        operand_next[lane] = result_sum[lane];
      end else if (written_hit) begin
        operand_next[lane] = written_sum[lane];
      end else begin
        operand_next[lane] = stored[lane];
      end
    end
  end

  always_ff @(posedge s2_clock) begin
    s2_operand <= operand_next;
    s2_addend  <= s1_input;
  end

  // --------------------------------------------------------------------------
  // S3 to S5 adder lanes and result register R
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    agg_fp32_align u_align (
      .clk              (s3_clock),
      .augend           (s2_operand[lane]),
      .addend           ({s2_addend[lane], 16'h0000}),
      .aligned_nan      (aligned_nan[lane]),
      .aligned_infinite (aligned_infinite[lane]),
      .aligned_sign     (aligned_sign[lane]),
      .aligned_subtract (aligned_subtract[lane]),
      .aligned_exponent (aligned_exponent[lane]),
      .aligned_large    (aligned_large[lane]),
      .aligned_small    (aligned_small[lane])
    );

    agg_fp32_add u_add (
      .clk              (s4_clock),
      .aligned_nan      (aligned_nan[lane]),
      .aligned_infinite (aligned_infinite[lane]),
      .aligned_sign     (aligned_sign[lane]),
      .aligned_subtract (aligned_subtract[lane]),
      .aligned_exponent (aligned_exponent[lane]),
      .aligned_large    (aligned_large[lane]),
      .aligned_small    (aligned_small[lane]),
      .added_nan        (added_nan[lane]),
      .added_infinite   (added_infinite[lane]),
      .added_sign       (added_sign[lane]),
      .added_subtract   (added_subtract[lane]),
      .added_exponent   (added_exponent[lane]),
      .added_total      (added_total[lane]),
      .added_shift      (added_shift[lane])
    );

    agg_fp32_normalize u_normalize (
      .clk            (result_clock),
      .added_nan      (added_nan[lane]),
      .added_infinite (added_infinite[lane]),
      .added_sign     (added_sign[lane]),
      .added_subtract (added_subtract[lane]),
      .added_exponent (added_exponent[lane]),
      .added_total    (added_total[lane]),
      .added_shift    (added_shift[lane]),
      .sum            (result_sum[lane])
    );

    agg_bf16_round u_round (
      .value   (result_sum[lane]),
      .rounded (rounded[lane])
    );
  end

  // --------------------------------------------------------------------------
  // S6 write register W and response
  // --------------------------------------------------------------------------
  always_ff @(posedge written_clock) begin
    written_sum <= result_sum;
  end

  always_ff @(posedge core_clk) begin
    rsp_data <= rounded;
  end

endmodule
