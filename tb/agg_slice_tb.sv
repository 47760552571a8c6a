// ============================================================================
// agg_slice_tb.sv : self-checking testbench of agg_slice
// ============================================================================
`timescale 1ns / 1ps

module agg_slice_tb;

  import agg_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          LATENCY        = 6;
  localparam int          MIN_DISTANCE   = 4;
  localparam int          ROWS           = 1 << ROW_BITS;
  localparam int          BANK_SHIFT     = ROW_BITS - 2;
  localparam int          HISTORY        = 16;
  localparam int          POOL_MAX       = 32;
  localparam int          PLAN_LENGTH    = 8192;
  localparam int          MAX_MISMATCHES = 10;
  localparam int          GUARD_BITS     = 8;
  localparam logic [31:0] FP32_NEG_ZERO  = 32'h8000_0000;
  localparam logic [31:0] FP32_QNAN      = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN      = 16'h7FC0;

  // Value mixes
  localparam int MIX_WORKLOAD = 0;
  localparam int MIX_CORNER   = 1;

  // ==========================================================================
  // Vector file layout
  // ==========================================================================
  // One word a cycle, the last with only the end bit set. The expected data
  // is the response six cycles later, present when valid and emit are set.
  localparam string VECTOR_FILE      = "tests/cases/slice_vectors.hex";
  localparam int    VECTOR_DEPTH     = 16384;
  localparam int    VECTOR_BITS      = 144;
  localparam int    FIELD_END        = 143;
  localparam int    FIELD_VALID      = 142;
  localparam int    FIELD_ACCUMULATE = 141;
  localparam int    FIELD_EMIT       = 140;
  localparam int    FIELD_ROW        = 128;
  localparam int    FIELD_DATA       = 64;
  localparam int    FIELD_EXPECTED   = 0;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                core_clk;
  logic                core_rst_n;
  logic                req_valid;
  logic                req_accumulate;
  logic                req_emit;
  logic [ROW_BITS-1:0] req_row;
  logic [63:0]         req_data;
  logic                rsp_valid;
  logic [63:0]         rsp_data;
  logic                scan_en;
  logic [3:0]          scan_in;
  logic [3:0]          scan_out;

  agg_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .req_valid      (req_valid),
    .req_accumulate (req_accumulate),
    .req_emit       (req_emit),
    .req_row        (req_row),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================
  real period_ns;
  int  watchdog_limit;
  int  watchdog_count;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    watchdog_limit = 200000;
    watchdog_count = 0;
    forever begin
      @(posedge core_clk);
      watchdog_count++;
      if (watchdog_count > watchdog_limit) begin
        $display("watchdog: test still running after %0d cycles", watchdog_limit);
        fail_bench();
      end
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own generator, so that both simulators see the same stimulus
  logic [63:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    word[63:32] = next_random();
    word[31:0] = next_random();
    return word;
  endfunction

  // ==========================================================================
  // FP32 and BF16 arithmetic
  // ==========================================================================
  function automatic logic is_nan(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic logic is_infinite(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] == 23'd0);
  endfunction

  function automatic logic is_zero(input logic [31:0] value);
    return value[30:0] == 31'd0;
  endfunction

  function automatic int leading_one(input logic [63:0] value);
    int position;
    position = 63;
    while ((position >= 0) && !value[position])
      position--;
    return position;
  endfunction

  // Rounds total * 2^scale to FP32, nearest even. Bit 0 of total may carry a
  // sticky bit, which is always at least two places below the rounding point.
  function automatic logic [31:0] round_pack(input logic sign, input logic [63:0] total, input int scale);
    logic [63:0] significand;
    logic [63:0] remainder;
    logic [63:0] half;
    int          lsb_exponent;
    int          drop;
    int          biased;

    lsb_exponent = leading_one(total) + scale - 23;
    if (lsb_exponent < -149)
      lsb_exponent = -149;
    drop = lsb_exponent - scale;

    // Round to the kept width
    if (drop <= 0) begin
      significand = total << (-drop);
    end else begin
      significand = total >> drop;
      remainder = total & ((64'd1 << drop) - 64'd1);
      half = 64'd1 << (drop - 1);
      if ((remainder > half) || ((remainder == half) && significand[0]))
        significand = significand + 64'd1;
    end
    if (significand == (64'd1 << 24)) begin
      significand = 64'd1 << 23;
      lsb_exponent++;
    end

    // Pack
    if (significand < (64'd1 << 23))
      return {sign, 8'd0, significand[22:0]};
    biased = lsb_exponent + 150;
    if (biased >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, biased[7:0], significand[22:0]};
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [63:0] larger_significand;
    logic [63:0] smaller_significand;
    logic [63:0] aligned;
    logic [63:0] total;
    int          larger_exponent;
    int          smaller_exponent;
    int          distance;

    // Special operands
    if (is_nan(left) || is_nan(right))
      return FP32_QNAN;
    if (is_infinite(left) && is_infinite(right))
      return (left[31] != right[31]) ? FP32_QNAN : left;
    if (is_infinite(left))
      return left;
    if (is_infinite(right))
      return right;
    if (is_zero(left) && is_zero(right))
      return {left[31] & right[31], 31'd0};
    if (is_zero(left))
      return right;
    if (is_zero(right))
      return left;

    // Order by magnitude
    if (left[30:0] >= right[30:0]) begin
      larger = left;
      smaller = right;
    end else begin
      larger = right;
      smaller = left;
    end
    larger_exponent = (larger[30:23] == 8'd0) ? 1 : int'(larger[30:23]);
    smaller_exponent = (smaller[30:23] == 8'd0) ? 1 : int'(smaller[30:23]);
    larger_significand = {40'd0, larger[30:23] != 8'd0, larger[22:0]} << GUARD_BITS;
    smaller_significand = {40'd0, smaller[30:23] != 8'd0, smaller[22:0]} << GUARD_BITS;

    // Align with sticky
    distance = larger_exponent - smaller_exponent;
    if (distance >= 40)
      aligned = 64'd1;
    else
      aligned = (smaller_significand >> distance) | 64'((smaller_significand & ((64'd1 << distance) - 64'd1)) != 64'd0);

    // Add or subtract magnitudes
    if (larger[31] == smaller[31])
      total = larger_significand + aligned;
    else
      total = larger_significand - aligned;
    if (total == 64'd0)
      return 32'd0;
    return round_pack(larger[31], total, larger_exponent - 150 - GUARD_BITS);
  endfunction

  function automatic logic [15:0] bf16_round(input logic [31:0] value);
    logic [15:0] upper;
    if (is_nan(value))
      return BF16_QNAN;
    upper = value[31:16];
    if ((value[15:0] > 16'h8000) || ((value[15:0] == 16'h8000) && upper[0]))
      upper = upper + 16'd1;
    return upper;
  endfunction

  function automatic logic [127:0] row_update(input logic [127:0] stored, input logic accumulate,
                                              input logic [63:0] data);
    logic [127:0] updated;
    logic [31:0]  operand;
    for (int lane = 0; lane < 4; lane++) begin
      operand = accumulate ? stored[32*lane +: 32] : FP32_NEG_ZERO;
      updated[32*lane +: 32] = fp32_add(operand, {data[16*lane +: 16], 16'h0000});
    end
    return updated;
  endfunction

  function automatic logic [63:0] row_result(input logic [127:0] value);
    logic [63:0] result;
    for (int lane = 0; lane < 4; lane++)
      result[16*lane +: 16] = bf16_round(value[32*lane +: 32]);
    return result;
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  logic [127:0]        model_value   [ROWS];
  logic                model_defined [ROWS];
  int                  last_issue    [ROWS];
  logic                reserved      [ROWS];

  // Typed-in answer sent with the request being driven
  logic [3:0]          drive_known_mask;
  logic [63:0]         drive_known;

  // Requests of the last cycles, for the reset rollback
  logic                history_valid   [HISTORY];
  logic [ROW_BITS-1:0] history_row     [HISTORY];
  logic [127:0]        history_value   [HISTORY];
  logic                history_defined [HISTORY];

  // Expected responses by edge
  logic                expect_valid      [HISTORY];
  logic [63:0]         expect_data       [HISTORY];
  logic [3:0]          expect_known_mask [HISTORY];
  logic [63:0]         expect_known      [HISTORY];
  logic [ROW_BITS-1:0] expect_row        [HISTORY];
  logic                expect_accumulate [HISTORY];
  logic [127:0]        expect_operand    [HISTORY];
  logic [63:0]         expect_input      [HISTORY];
  logic [127:0]        expect_sum        [HISTORY];
  int                  expect_edge       [HISTORY];
  int                  expect_distance   [HISTORY];

  // Macro reads expected by edge
  logic                read_due          [HISTORY];
  logic [ROW_BITS-1:0] read_due_row      [HISTORY];

  int                  edge_count     = 0;
  int                  mismatch_count = 0;
  int                  request_count  = 0;
  int                  response_count = 0;
  int                  reset_count    = 0;
  int                  known_count    = 0;
  int                  read_count     = 0;
  int                  data_count     = 0;
  int                  pin_count      = 0;
  int                  pass_count     = 0;
  int                  distance_seen [MIN_DISTANCE:MIN_DISTANCE+4];
  logic                in_reset       = 1'b0;

  localparam int CASE_OVERFLOW       = 0;
  localparam int CASE_SUBNORMAL      = 1;
  localparam int CASE_CANCEL         = 2;
  localparam int CASE_INVALID        = 3;
  localparam int CASE_NAN            = 4;
  localparam int CASE_TIE            = 5;
  localparam int CASE_ROUND_OVERFLOW = 6;
  int                  case_seen [7];

  // ==========================================================================
  // Ending
  // ==========================================================================
  function automatic void fail_bench();
    $display("BENCH FAIL, %0d errors", mismatch_count);
    $error("agg_slice bench failed");
    $finish;
  endfunction

  task automatic finish_bench();
    $display("core_clk period %0.3f ns", period_ns);
    $display("requests %0d, responses %0d, table checks %0d, macro reads %0d, resets %0d, cycles %0d",
             request_count, response_count, known_count, read_count, reset_count, edge_count);
    $display("rsp_data lane checks %0d, macro pin checks %0d, reset passes %0d", data_count, pin_count, pass_count);
    $display("accumulates at distance 4 %0d, 5 %0d, 6 %0d, 7 %0d, 8 or more %0d",
             distance_seen[4], distance_seen[5], distance_seen[6], distance_seen[7], distance_seen[8]);
    $display("lane sums: overflow %0d, subnormal %0d, cancelled %0d, inf - inf %0d, NaN operand %0d, BF16 tie %0d, BF16 overflow %0d",
             case_seen[CASE_OVERFLOW], case_seen[CASE_SUBNORMAL], case_seen[CASE_CANCEL], case_seen[CASE_INVALID],
             case_seen[CASE_NAN], case_seen[CASE_TIE], case_seen[CASE_ROUND_OVERFLOW]);
    if (mismatch_count != 0)
      fail_bench();
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void mismatch(input string text);
    mismatch_count++;
    $display("MISMATCH at edge %0d: %s", edge_count, text);
    if (mismatch_count >= MAX_MISMATCHES)
      fail_bench();
  endfunction

  // A broken plan is a fault of the bench, never of the design
  function automatic void bench_fault(input string text);
    $display("bench fault at edge %0d: %s", edge_count, text);
    mismatch_count++;
    fail_bench();
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================
  function automatic string describe(input int slot);
    string operation;
    if (expect_accumulate[slot])
      operation = "accumulate";
    else
      operation = "write";
    return $sformatf("request at edge %0d row %h %s distance %0d, operand %h, input %h, FP32 sum %h",
                     expect_edge[slot], expect_row[slot], operation, expect_distance[slot], expect_operand[slot],
                     expect_input[slot], expect_sum[slot]);
  endfunction

  task automatic check_outputs();
    int          slot;
    logic [63:0] known;

    slot = edge_count % HISTORY;

    if (rsp_valid !== expect_valid[slot]) begin
      if (in_reset)
        mismatch($sformatf("rsp_valid %b during reset", rsp_valid));
      else if (expect_valid[slot])
        mismatch($sformatf("rsp_valid %b, expected a response to %s", rsp_valid, describe(slot)));
      else
        mismatch($sformatf("rsp_valid %b, no response expected", rsp_valid));
    end else if (expect_valid[slot]) begin
      response_count++;
      if (rsp_data !== expect_data[slot])
        mismatch($sformatf("rsp_data %h, expected %h, %s", rsp_data, expect_data[slot], describe(slot)));

      // Typed-in answers
      known = expect_known[slot];
      for (int lane = 0; lane < 4; lane++) begin
        if (expect_known_mask[slot][lane]) begin
          known_count++;
          if (rsp_data[16*lane +: 16] !== known[16*lane +: 16])
            mismatch($sformatf("lane %0d is %h, table gives %h, %s", lane, rsp_data[16*lane +: 16],
                               known[16*lane +: 16], describe(slot)));
        end
      end
    end

    expect_valid[slot] = 1'b0;
    expect_known_mask[slot] = 4'd0;
  endtask

  // Macro reads
  // Only an accumulate reads, and only the two macros of its bank, at the edge
  // after it is sampled. The reads at the first edge come from the state
  // before reset and are not judged.
  task automatic check_reads();
    int           slot;
    int unsigned  expected;
    logic [127:0] addresses;

    slot = edge_count % HISTORY;
    expected = read_due[slot] ? 2 : 0;
    addresses = 128'd0;
    if (read_due[slot])
      addresses[read_due_row[slot][6:0]] = 1'b1;

    if (edge_count >= 2) begin
      read_count += fakeregfile_128x64_reads::count;
      if ((fakeregfile_128x64_reads::count != expected) || (fakeregfile_128x64_reads::addresses != addresses))
        mismatch($sformatf("%0d macro reads of addresses %h, expected %0d of %h", fakeregfile_128x64_reads::count,
                           fakeregfile_128x64_reads::addresses, expected, addresses));
    end
    fakeregfile_128x64_reads::clear();
  endtask

  // ==========================================================================
  // Data registers and macro pins
  // ==========================================================================
  // The slice registers as their loads are specified, after the last edge,
  // with S0 to S4 and R as stages 0 to 5. Netlist runs start from random
  // contents, so a flag, row or lane is judged only once a load of known
  // values has reached it.
  localparam int STAGES = 6;
  localparam int RESULT = 5;
  localparam int MACROS = 8;
  localparam int PAIRS  = 3;

  logic                stage_valid            [STAGES];
  logic                stage_valid_known      [STAGES];
  logic [ROW_BITS-1:0] stage_row              [STAGES];
  logic                stage_row_known        [STAGES];
  logic                stage_accumulate       [2];
  logic                stage_accumulate_known [2];
  logic [127:0]        stage_operand          [2];
  logic [63:0]         s0_data;
  logic                s0_data_known;
  logic [63:0]         s1_input;
  logic                s1_input_known;

  // Operand and addend of S2, S3 and S4
  logic [127:0]        pair_operand       [PAIRS];
  logic [3:0]          pair_operand_known [PAIRS];
  logic [63:0]         pair_addend        [PAIRS];
  logic                pair_addend_known  [PAIRS];

  logic [127:0]        result_sum;
  logic [3:0]          result_known;

  // Outputs due after the current edge
  logic [63:0]         rsp_expected;
  logic [3:0]          rsp_expected_known;

  // Macro pins sampled at the current edge, macro 2b+h for bank b and half h
  logic                pin_read_enable         [MACROS];
  logic                pin_read_enable_known   [MACROS];
  logic [6:0]          pin_read_address;
  logic                pin_read_address_known;
  logic                pin_write_enable        [MACROS];
  logic                pin_write_enable_known  [MACROS];
  logic [6:0]          pin_write_address;
  logic                pin_write_address_known;
  logic [63:0]         pin_write_data          [MACROS];
  logic [1:0]          pin_write_data_known    [MACROS];

  // Bank and half that each enrolled macro can still be
  logic [MACROS-1:0]   pin_possible [MACROS];

  // Reset pass into rsp_data
  logic [63:0]         sampled_data       [HISTORY];
  logic                sampled_accumulate [HISTORY];
  int                  reset_edges;
  logic                pass_due;
  logic [63:0]         pass_expected;

  function automatic void clear_registers();
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_valid_known[stage] = 1'b0;
      stage_row_known[stage] = 1'b0;
    end
    stage_accumulate_known[0] = 1'b0;
    stage_accumulate_known[1] = 1'b0;
    s0_data_known = 1'b0;
    s1_input_known = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_operand_known[pair] = 4'd0;
      pair_addend_known[pair] = 1'b0;
    end
    result_known = 4'd0;
    for (int identity = 0; identity < MACROS; identity++)
      pin_possible[identity] = '1;
    for (int index = 0; index < HISTORY; index++)
      sampled_accumulate[index] = 1'b1;
    reset_edges = 0;
    pass_due = 1'b0;
  endfunction

  function automatic logic [63:0] canonical_input(input logic [63:0] data);
    logic [63:0] result;
    for (int lane = 0; lane < 4; lane++)
      result[16*lane +: 16] = is_nan({data[16*lane +: 16], 16'h0000}) ? BF16_QNAN : data[16*lane +: 16];
    return result;
  endfunction

  // Pins from the registers before the edge
  function automatic void expect_pins();
    logic known;
    for (int macro = 0; macro < MACROS; macro++) begin
      pin_read_enable[macro] = stage_valid[0] && stage_accumulate[0]
                               && (32'(stage_row[0][BANK_SHIFT +: 2]) == macro / 2);
      pin_read_enable_known[macro] = stage_valid_known[0]
                                     && (!stage_valid[0] || (stage_accumulate_known[0] && stage_row_known[0]));
      pin_write_enable[macro] = stage_valid[RESULT] && (32'(stage_row[RESULT][BANK_SHIFT +: 2]) == macro / 2);
      pin_write_enable_known[macro] = stage_valid_known[RESULT] && (!stage_valid[RESULT] || stage_row_known[RESULT]);
      pin_write_data[macro] = result_sum[64*(macro % 2) +: 64];
      pin_write_data_known[macro] = result_known[2*(macro % 2) +: 2];
    end
    pin_read_address = stage_row[0][6:0];
    pin_read_address_known = stage_row_known[0];
    pin_write_address = stage_row[RESULT][6:0];
    pin_write_address_known = stage_row_known[RESULT];
  endfunction

  // Loads of one edge, from the last stage back
  task automatic model_registers();
    logic reset;
    logic load;
    logic load_known;
    int   slot;

    reset = !core_rst_n;
    slot = edge_count % HISTORY;

    // rsp_data and the macro pins show the registers as they stand before the edge
    rsp_expected = row_result(result_sum);
    rsp_expected_known = result_known;
    expect_pins();

    // Reset pass, from the first edge that samples core_rst_n high
    pass_due = 1'b0;
    if (!reset) begin
      if ((reset_edges >= 5) && (edge_count - 6 >= 1) && !sampled_accumulate[(edge_count - 6) % HISTORY]) begin
        pass_due = 1'b1;
        pass_expected = canonical_input(sampled_data[(edge_count - 6) % HISTORY]);
      end
      reset_edges = 0;
    end else begin
      reset_edges++;
    end
    sampled_data[slot] = req_data;
    sampled_accumulate[slot] = req_accumulate;

    // R
    load = reset || stage_valid[4];
    load_known = reset || stage_valid_known[4];
    if (!load_known) begin
      result_known = 4'd0;
    end else if (load) begin
      for (int lane = 0; lane < 4; lane++)
        result_sum[32*lane +: 32] = fp32_add(pair_operand[2][32*lane +: 32], {pair_addend[2][16*lane +: 16], 16'h0000});
      result_known = pair_operand_known[2] & {4{pair_addend_known[2]}};
    end

    // S4 and S3
    for (int pair = PAIRS - 1; pair >= 1; pair--) begin
      load = reset || stage_valid[pair + 1];
      load_known = reset || stage_valid_known[pair + 1];
      if (!load_known) begin
        pair_operand_known[pair] = 4'd0;
        pair_addend_known[pair] = 1'b0;
      end else if (load) begin
        pair_operand[pair] = pair_operand[pair - 1];
        pair_operand_known[pair] = pair_operand_known[pair - 1];
        pair_addend[pair] = pair_addend[pair - 1];
        pair_addend_known[pair] = pair_addend_known[pair - 1];
      end
    end

    // S2
    load = reset || stage_valid[1];
    load_known = reset || stage_valid_known[1];
    if (!load_known) begin
      pair_operand_known[0] = 4'd0;
      pair_addend_known[0] = 1'b0;
    end else if (load) begin
      pair_addend[0] = s1_input;
      pair_addend_known[0] = s1_input_known;
      if (!reset) begin
        pair_operand[0] = stage_operand[1];
        pair_operand_known[0] = 4'hF;
      end else if (stage_accumulate_known[1] && !stage_accumulate[1]) begin
        pair_operand[0] = {4{FP32_NEG_ZERO}};
        pair_operand_known[0] = 4'hF;
      end else begin
        // A reset edge with the S1 copy of req_accumulate high leaves the operand free, so it is not judged
        pair_operand_known[0] = 4'd0;
      end
    end

    // S1 input
    load = reset || stage_valid[0];
    load_known = reset || stage_valid_known[0];
    if (!load_known) begin
      s1_input_known = 1'b0;
    end else if (load) begin
      s1_input = s0_data;
      s1_input_known = s0_data_known;
    end

    // Ungated registers
    stage_operand[1] = stage_operand[0];
    stage_accumulate[1] = stage_accumulate[0];
    stage_accumulate_known[1] = stage_accumulate_known[0];
    for (int stage = STAGES - 1; stage >= 1; stage--) begin
      stage_row[stage] = stage_row[stage - 1];
      stage_row_known[stage] = stage_row_known[stage - 1];
      stage_valid[stage] = !reset && stage_valid[stage - 1];
      stage_valid_known[stage] = reset || stage_valid_known[stage - 1];
    end
    stage_valid[0] = !reset && req_valid;
    stage_valid_known[0] = 1'b1;
    stage_row[0] = req_row;
    stage_row_known[0] = !$isunknown(req_row);
    stage_accumulate[0] = req_accumulate;
    stage_accumulate_known[0] = !$isunknown(req_accumulate);
    s0_data = req_data;
    s0_data_known = !$isunknown(req_data);

    // The earlier sum, read before this edge's request updates the row
    stage_operand[0] = {4{FP32_NEG_ZERO}};
    if (req_valid && req_accumulate && !reset)
      stage_operand[0] = model_value[req_row];
  endtask

  // rsp_data in every cycle, and the pass of a reset of five edges or more
  task automatic check_result_data();
    for (int lane = 0; lane < 4; lane++) begin
      if (rsp_expected_known[lane]) begin
        data_count++;
        if (rsp_data[16*lane +: 16] !== rsp_expected[16*lane +: 16])
          mismatch($sformatf("rsp_data lane %0d is %h, R gives %h (rsp_valid %b, core_rst_n %b)", lane,
                             rsp_data[16*lane +: 16], rsp_expected[16*lane +: 16], rsp_valid, core_rst_n));
      end
    end
    if (pass_due) begin
      pass_count++;
      if (rsp_data !== pass_expected)
        mismatch($sformatf("rsp_data %h after the reset, req_data of the sixth edge before gives %h", rsp_data,
                           pass_expected));
    end
    // scan_out is not judged, because it is left free while scan_en is low
  endtask

  function automatic logic pins_agree(input int identity, input int macro);
    logic agree;
    agree = 1'b1;
    if (pin_read_enable_known[macro] && (fakeregfile_128x64_reads::read_enable[identity] !== pin_read_enable[macro]))
      agree = 1'b0;
    if (pin_read_address_known && (fakeregfile_128x64_reads::read_address[identity] !== pin_read_address))
      agree = 1'b0;
    if (pin_write_enable_known[macro]
        && (fakeregfile_128x64_reads::write_enable[identity] !== pin_write_enable[macro]))
      agree = 1'b0;
    if (pin_write_address_known && (fakeregfile_128x64_reads::write_address[identity] !== pin_write_address))
      agree = 1'b0;
    for (int half = 0; half < 2; half++)
      if (pin_write_data_known[macro][half]
          && (fakeregfile_128x64_reads::write_data[identity][32*half +: 32] !== pin_write_data[macro][32*half +: 32]))
        agree = 1'b0;
    if (fakeregfile_128x64_reads::write_mask[identity] !== '1)
      agree = 1'b0;
    return agree;
  endfunction

  // Whether every macro can be given its own bank and half, by augmenting paths
  function automatic logic pins_matched();
    int   owner [MACROS];
    int   assigned [MACROS];
    int   parent [MACROS];
    logic reached [MACROS];
    int   queue [MACROS + 1];
    int   head;
    int   tail;
    int   identity;
    int   found;
    int   macro;
    int   previous;

    for (int index = 0; index < MACROS; index++) begin
      owner[index] = -1;
      assigned[index] = -1;
    end
    for (int start = 0; start < MACROS; start++) begin
      for (int index = 0; index < MACROS; index++)
        reached[index] = 1'b0;
      head = 0;
      tail = 1;
      queue[0] = start;
      found = -1;
      while ((head < tail) && (found < 0)) begin
        identity = queue[head];
        head++;
        for (int candidate = 0; (candidate < MACROS) && (found < 0); candidate++) begin
          if (pin_possible[identity][candidate] && !reached[candidate]) begin
            reached[candidate] = 1'b1;
            parent[candidate] = identity;
            if (owner[candidate] < 0) begin
              found = candidate;
            end else begin
              queue[tail] = owner[candidate];
              tail++;
            end
          end
        end
      end
      if (found < 0)
        return 1'b0;

      // Flip the path
      macro = found;
      while (macro >= 0) begin
        identity = parent[macro];
        previous = assigned[identity];
        owner[macro] = identity;
        assigned[identity] = macro;
        macro = previous;
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe_pins();
    string text;
    text = $sformatf("expected read address %h (known %b), write address %h (known %b), R %h (lanes known %b);",
                     pin_read_address, pin_read_address_known, pin_write_address, pin_write_address_known,
                     result_sum, result_known);
    for (int macro = 0; macro < MACROS; macro++)
      text = {text, $sformatf(" bank %0d half %0d ren %b%s wen %b%s", macro / 2, macro % 2, pin_read_enable[macro],
                              pin_read_enable_known[macro] ? "" : "?", pin_write_enable[macro],
                              pin_write_enable_known[macro] ? "" : "?")};
    text = {text, "; recorded"};
    for (int identity = 0; identity < MACROS; identity++)
      text = {text, $sformatf(" [ren %b raddr %h wen %b waddr %h wdata %h wmask %h]",
                              fakeregfile_128x64_reads::read_enable[identity],
                              fakeregfile_128x64_reads::read_address[identity],
                              fakeregfile_128x64_reads::write_enable[identity],
                              fakeregfile_128x64_reads::write_address[identity],
                              fakeregfile_128x64_reads::write_data[identity],
                              fakeregfile_128x64_reads::write_mask[identity])};
    return text;
  endfunction

  // Macro pins in every cycle
  // Instance names differ between RTL and netlists, so the eight recorded
  // pin sets are matched as a set against the expected ones. Each macro
  // keeps the banks and halves that it has matched so far, so an enable that
  // moves to another bank fails even when the set alone would still agree.
  task automatic check_pins();
    logic [MACROS-1:0] agree [MACROS];

    if ((fakeregfile_128x64_reads::instances != MACROS) || (fakeregfile_128x64_reads::read_records != MACROS)
        || (fakeregfile_128x64_reads::write_records != MACROS)) begin
      mismatch($sformatf("%0d macros recorded %0d read and %0d write pin sets, expected %0d each",
                         fakeregfile_128x64_reads::instances, fakeregfile_128x64_reads::read_records,
                         fakeregfile_128x64_reads::write_records, MACROS));
    end else begin
      for (int identity = 0; identity < MACROS; identity++) begin
        if (!fakeregfile_128x64_reads::read_recorded[identity] || !fakeregfile_128x64_reads::write_recorded[identity])
          mismatch($sformatf("macro %0d recorded no pins at this edge", identity));
        for (int macro = 0; macro < MACROS; macro++)
          agree[identity][macro] = pins_agree(identity, macro);
        pin_possible[identity] = pin_possible[identity] & agree[identity];
      end
      pin_count++;
      if (!pins_matched()) begin
        mismatch($sformatf("macro pins match no bank and half: %s", describe_pins()));
        for (int identity = 0; identity < MACROS; identity++)
          pin_possible[identity] = agree[identity];
      end
    end
    fakeregfile_128x64_reads::clear_pins();
  endtask

  // ==========================================================================
  // Scoreboard updates
  // ==========================================================================
  // A reset at edge t kills requests sampled at t-5..t-1. The one from t-6
  // reaches the macro write on the reset edge itself, so its row is left
  // undefined.
  task automatic model_reset(input int reset_edge);
    int slot;
    for (int age = 1; age <= LATENCY; age++) begin
      slot = (reset_edge - age) % HISTORY;
      if (history_valid[slot]) begin
        model_value[history_row[slot]] = history_value[slot];
        model_defined[history_row[slot]] = history_defined[slot];
        if (age == LATENCY)
          model_defined[history_row[slot]] = 1'b0;
        history_valid[slot] = 1'b0;
      end
    end
    for (int index = 0; index < HISTORY; index++) begin
      expect_valid[index] = 1'b0;
      expect_known_mask[index] = 4'd0;
    end
  endtask

  task automatic model_request(input int request_edge, input logic accumulate, input logic emit,
                               input logic [ROW_BITS-1:0] row, input logic [63:0] data,
                               input logic [3:0] known_mask, input logic [63:0] known);
    int           slot;
    int           response_slot;
    int           distance;
    logic [127:0] updated;

    slot = request_edge % HISTORY;
    distance = request_edge - last_issue[row];
    if (accumulate && !model_defined[row])
      bench_fault($sformatf("accumulate on undefined row %h", row));

    history_valid[slot] = 1'b1;
    history_row[slot] = row;
    history_value[slot] = model_value[row];
    history_defined[slot] = model_defined[row];

    updated = row_update(model_value[row], accumulate, data);
    if (accumulate) begin
      distance_seen[(distance > MIN_DISTANCE + 4) ? MIN_DISTANCE + 4 : distance]++;
      count_cases(model_value[row], data, updated);
    end

    if (emit) begin
      response_slot = (request_edge + LATENCY) % HISTORY;
      expect_valid[response_slot] = 1'b1;
      expect_data[response_slot] = row_result(updated);
      expect_known_mask[response_slot] = known_mask;
      expect_known[response_slot] = known;
      expect_row[response_slot] = row;
      expect_accumulate[response_slot] = accumulate;
      expect_operand[response_slot] = accumulate ? model_value[row] : {4{FP32_NEG_ZERO}};
      expect_input[response_slot] = data;
      expect_sum[response_slot] = updated;
      expect_edge[response_slot] = request_edge;
      expect_distance[response_slot] = distance;
    end

    model_value[row] = updated;
    model_defined[row] = 1'b1;
    request_count++;
  endtask

  // Classes of accumulates reached, for the summary
  function automatic void count_cases(input logic [127:0] stored, input logic [63:0] data,
                                      input logic [127:0] updated);
    logic [31:0] left;
    logic [31:0] right;
    logic [31:0] sum;
    logic [15:0] rounded;
    for (int lane = 0; lane < 4; lane++) begin
      left = stored[32*lane +: 32];
      right = {data[16*lane +: 16], 16'h0000};
      sum = updated[32*lane +: 32];
      rounded = bf16_round(sum);
      if (!is_nan(left) && !is_nan(right) && !is_infinite(left) && !is_infinite(right) && is_infinite(sum))
        case_seen[CASE_OVERFLOW]++;
      if ((sum[30:23] == 8'd0) && (sum[22:0] != 23'd0))
        case_seen[CASE_SUBNORMAL]++;
      if (!is_zero(left) && !is_zero(right) && is_zero(sum))
        case_seen[CASE_CANCEL]++;
      if (is_infinite(left) && is_infinite(right) && (left[31] != right[31]))
        case_seen[CASE_INVALID]++;
      if (is_nan(left) || is_nan(right))
        case_seen[CASE_NAN]++;
      if (!is_nan(sum) && (sum[15:0] == 16'h8000))
        case_seen[CASE_TIE]++;
      if (!is_nan(sum) && !is_infinite(sum) && (rounded[14:7] == 8'hFF))
        case_seen[CASE_ROUND_OVERFLOW]++;
    end
  endfunction

  // Inputs as sampled at each rising edge
  task automatic observe_inputs();
    int request_edge;

    request_edge = edge_count;
    history_valid[request_edge % HISTORY] = 1'b0;
    read_due[(request_edge + 1) % HISTORY] = req_valid && req_accumulate && core_rst_n;
    read_due_row[(request_edge + 1) % HISTORY] = req_row;
    if (req_valid) begin
      if (request_edge - last_issue[req_row] < MIN_DISTANCE)
        bench_fault($sformatf("row %h again after %0d cycles", req_row, request_edge - last_issue[req_row]));
      if (core_rst_n)
        model_request(request_edge, req_accumulate, req_emit, req_row, req_data, drive_known_mask, drive_known);
      last_issue[req_row] = request_edge;
    end
    if (!core_rst_n) begin
      model_reset(request_edge);
      if (!in_reset)
        reset_count++;
    end
    in_reset = !core_rst_n;
  endtask

  // Only this process writes the scoreboard state
  initial begin
    for (int distance = MIN_DISTANCE; distance <= MIN_DISTANCE + 4; distance++)
      distance_seen[distance] = 0;
    for (int index = 0; index < 7; index++)
      case_seen[index] = 0;
    for (int row = 0; row < ROWS; row++) begin
      model_defined[row] = 1'b0;
      last_issue[row] = -1000;
    end
    for (int index = 0; index < HISTORY; index++) begin
      history_valid[index] = 1'b0;
      read_due[index] = 1'b0;
      expect_valid[index] = 1'b0;
      expect_known_mask[index] = 4'd0;
    end
    clear_registers();

    forever begin
      @(posedge core_clk);
      edge_count++;
      model_registers();
      observe_inputs();
      @(negedge core_clk);
      check_outputs();
      check_reads();
      check_result_data();
      check_pins();
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  // Inputs change after the falling edge and are sampled at the next rising
  // edge, whose number is edge_count + 1
  task automatic drive(input logic reset, input logic valid, input logic accumulate, input logic emit,
                       input logic [ROW_BITS-1:0] row, input logic [63:0] data,
                       input logic [3:0] known_mask, input logic [63:0] known);
    core_rst_n = !reset;
    req_valid = valid;
    req_accumulate = accumulate;
    req_emit = emit;
    req_row = row;
    req_data = data;
    scan_en = 1'b0;
    scan_in = 4'(next_random());
    drive_known_mask = known_mask;
    drive_known = known;
    @(negedge core_clk);
  endtask

  // ==========================================================================
  // Values
  // ==========================================================================
  localparam int CORNERS = 32;
  localparam logic [15:0] CORNER_VALUES [CORNERS] = '{
    16'h0000, 16'h8000, 16'h0001, 16'h8001, 16'h007F, 16'h807F, 16'h0080, 16'h8080,
    16'h0100, 16'h8100, 16'h3F80, 16'hBF80, 16'h3B80, 16'hBB80, 16'h4B80, 16'hCB80,
    16'h7F7F, 16'hFF7F, 16'h7F00, 16'hFF00, 16'h7B00, 16'hFB00, 16'h7F80, 16'hFF80,
    16'h7FC0, 16'hFFC0, 16'h7FC1, 16'h7F81, 16'hFF81, 16'hFFFF, 16'h7FFF, 16'h3F81
  };

  function automatic logic [15:0] random_bf16(input int mix);
    int          choice;
    logic        sign;
    logic [7:0]  exponent;
    logic [6:0]  fraction;

    choice = random_below(100);
    sign = 1'(next_random());
    fraction = 7'(next_random());
    if (mix == MIX_WORKLOAD) begin
      if (choice < 72)
        exponent = 8'(120 + random_below(16));
      else if (choice < 84)
        exponent = 8'(1 + random_below(254));
      else if (choice < 92)
        exponent = 8'(random_below(4));
      else if (choice < 98)
        return 16'(next_random());
      else
        return CORNER_VALUES[random_below(CORNERS)];
    end else begin
      if (choice < 50)
        return CORNER_VALUES[random_below(CORNERS)];
      else if (choice < 70)
        exponent = (random_below(2) == 0) ? 8'(random_below(3)) : 8'(252 + random_below(3));
      else if (choice < 85)
        exponent = 8'(118 + random_below(18));
      else
        return 16'(next_random());
    end
    return {sign, exponent, fraction};
  endfunction

  // Data for one request: mostly random, sometimes close to minus the stored
  // value, so that sums cancel and need a long normalization shift
  function automatic logic [63:0] random_data(input logic [ROW_BITS-1:0] row, input int mix);
    logic [63:0] data;
    logic [15:0] stored;
    for (int lane = 0; lane < 4; lane++) begin
      stored = bf16_round(model_value[row][32*lane +: 32]);
      if (model_defined[row] && (random_below(10) == 0))
        data[16*lane +: 16] = {!stored[15], stored[14:0]} ^ 16'(random_below(4));
      else
        data[16*lane +: 16] = random_bf16(mix);
    end
    return data;
  endfunction

  // ==========================================================================
  // Phases of a run
  // ==========================================================================
  localparam int PHASE_RESET   = 0;
  localparam int PHASE_IDLE    = 1;
  localparam int PHASE_POOL    = 2;
  localparam int PHASE_STREAM  = 3;
  localparam int PHASE_FIRST   = 4;
  localparam int PHASE_PROBE   = 5;
  localparam int PHASE_PLAN    = 6;
  localparam int PHASE_VECTORS = 7;
  localparam int PHASES        = 256;
  localparam int RESET_PHASES  = 240;

  int phase_kind    [PHASES];
  int phase_count   [PHASES];
  int phase_mix     [PHASES];
  int phase_write   [PHASES];
  int phase_emit    [PHASES];
  int phase_idle    [PHASES];
  int phase_renew   [PHASES];
  int phase_total;
  int probe_edge;
  int probe_latency;

  // ==========================================================================
  // Row pool
  // ==========================================================================
  logic [ROW_BITS-1:0] pool_rows [POOL_MAX];
  int                  pool_size;

  function automatic logic [ROW_BITS-1:0] fresh_row(input int request_edge);
    logic [ROW_BITS-1:0] row;
    logic                taken;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      row = ROW_BITS'(next_random());
      taken = reserved[row] || (request_edge - last_issue[row] < MIN_DISTANCE);
      for (int index = 0; index < pool_size; index++)
        if (pool_rows[index] == row)
          taken = 1'b1;
      if (!taken)
        return row;
    end
    return pool_rows[0];
  endfunction

  function automatic void fill_pool(input int size);
    pool_size = 0;
    for (int index = 0; index < size; index++) begin
      pool_rows[index] = fresh_row(edge_count + 1);
      pool_size++;
    end
  endfunction

  // Index of a pool row that may be sent at the next edge, or -1
  function automatic int eligible_pool_index();
    int request_edge;
    int index;
    request_edge = edge_count + 1;
    if (pool_size == 0)
      return -1;
    for (int attempt = 0; attempt < 8; attempt++) begin
      index = random_below(pool_size);
      if (request_edge - last_issue[pool_rows[index]] >= MIN_DISTANCE)
        return index;
    end
    for (index = 0; index < pool_size; index++)
      if (request_edge - last_issue[pool_rows[index]] >= MIN_DISTANCE)
        return index;
    return -1;
  endfunction

  // One pool request, valid low when no pool row may be sent yet
  function automatic void choose_stream(input int phase, output logic valid, output logic accumulate,
                                        output logic emit, output logic [ROW_BITS-1:0] row);
    int index;
    index = eligible_pool_index();
    valid = (index >= 0);
    accumulate = 1'b0;
    emit = 1'b0;
    row = '0;
    if (!valid)
      return;
    if (random_below(100) < phase_renew[phase])
      pool_rows[index] = fresh_row(edge_count + 1);
    row = pool_rows[index];
    accumulate = model_defined[row] && (random_below(100) >= phase_write[phase]);

    // Rewrite most rows that hold a NaN or infinity, which would mask later sums
    for (int lane = 0; lane < 4; lane++)
      if (model_defined[row] && (model_value[row][32*lane+23 +: 8] == 8'hFF) && (random_below(2) == 0))
        accumulate = 1'b0;
    emit = random_below(100) < phase_emit[phase];
  endfunction

  // ==========================================================================
  // Planned traffic
  // ==========================================================================
  logic                plan_used       [PLAN_LENGTH];
  logic [ROW_BITS-1:0] plan_row        [PLAN_LENGTH];
  logic                plan_accumulate [PLAN_LENGTH];
  logic [63:0]         plan_data       [PLAN_LENGTH];
  logic                plan_fixed      [PLAN_LENGTH];
  logic [3:0]          plan_known_mask [PLAN_LENGTH];
  logic [63:0]         plan_known      [PLAN_LENGTH];
  int                  plan_end;
  int                  plan_frontier;

  function automatic void clear_plan();
    for (int cycle = 0; cycle < PLAN_LENGTH; cycle++) begin
      plan_used[cycle] = 1'b0;
      plan_fixed[cycle] = 1'b0;
      plan_known_mask[cycle] = 4'd0;
    end
    plan_end = 0;
    plan_frontier = 0;
  endfunction

  function automatic logic [ROW_BITS-1:0] make_row(input int bank, input int address);
    return ROW_BITS'((bank << BANK_SHIFT) | address);
  endfunction

  // Places a write and its accumulates at the given offsets, at the first
  // start cycle where all of them are free; returns that cycle
  function automatic int place_chain(input logic [ROW_BITS-1:0] row, input int offsets [16], input int count);
    int   start;
    logic fits;
    start = plan_frontier;
    fits = 1'b0;
    while (!fits) begin
      if (start + offsets[count-1] >= PLAN_LENGTH - 1)
        return -1;
      fits = 1'b1;
      for (int index = 0; index < count; index++)
        if (plan_used[start + offsets[index]])
          fits = 1'b0;
      if (!fits)
        start++;
    end
    for (int index = 0; index < count; index++) begin
      plan_used[start + offsets[index]] = 1'b1;
      plan_row[start + offsets[index]] = row;
      plan_accumulate[start + offsets[index]] = (index != 0);
      plan_fixed[start + offsets[index]] = 1'b0;
    end
    if (start + offsets[count-1] + 1 > plan_end)
      plan_end = start + offsets[count-1] + 1;
    while (plan_used[plan_frontier])
      plan_frontier++;
    reserved[row] = 1'b1;
    return start;
  endfunction

  // Accumulates 4, 5, 6 and 7 cycles apart on one row. Each group of six
  // chains puts one macro address in every bank and two neighbours in bank 0.
  function automatic void plan_forwarding(input int chains);
    int                  offsets [16] = '{0, 4, 9, 15, 22, 29, 35, 40, 44, 48, 53, 59, 66, 0, 0, 0};
    int                  group;
    int                  member;
    int                  address;
    logic [ROW_BITS-1:0] row;

    clear_plan();
    for (int chain = 0; chain < chains; chain++) begin
      group = chain / 6;
      member = chain % 6;
      address = 4 * (group % 16) + 2 * (group / 16);
      if (member < 4)
        row = make_row(member, address);
      else
        row = make_row(0, address ^ ((member == 4) ? 1 : 64));
      if (place_chain(row, offsets, 13) < 0)
        bench_fault("forwarding chains do not fit the plan");
    end
  endfunction

  // Typed-in sums: v0 written, v1 to v3 accumulated, BF16 result
  localparam int TABLE_CASES = 59;
  localparam logic [79:0] TABLE [TABLE_CASES] = '{
    // signed zeros
    {16'h0000, 16'h8000, 16'h8000, 16'h8000, 16'h0000},
    {16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h8000},
    {16'h8000, 16'h0000, 16'h8000, 16'h8000, 16'h0000},
    {16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000},
    {16'h3F80, 16'h8000, 16'h0000, 16'h8000, 16'h3F80},
    // exact cancellation
    {16'h3F80, 16'hBF80, 16'h8000, 16'h8000, 16'h0000},
    {16'hBF80, 16'h3F80, 16'h8000, 16'h8000, 16'h0000},
    {16'h8000, 16'h3F80, 16'hBF80, 16'h8000, 16'h0000},
    {16'h007F, 16'h807F, 16'h0000, 16'h8000, 16'h0000},
    {16'h8000, 16'h8001, 16'h0001, 16'h8000, 16'h0000},
    {16'h7F7F, 16'h0001, 16'hFF7F, 16'h8000, 16'h0000},
    {16'h0001, 16'h7F7F, 16'hFF7F, 16'h8000, 16'h0000},
    // subnormals
    {16'h0001, 16'h8000, 16'h8000, 16'h8000, 16'h0001},
    {16'h8001, 16'h8000, 16'h8000, 16'h8000, 16'h8001},
    {16'h0001, 16'h0001, 16'h8000, 16'h8000, 16'h0002},
    {16'h8001, 16'h8001, 16'h8000, 16'h8000, 16'h8002},
    {16'h007F, 16'h0001, 16'h8000, 16'h8000, 16'h0080},
    {16'h0080, 16'h8001, 16'h8000, 16'h8000, 16'h007F},
    {16'h8001, 16'h0001, 16'h8000, 16'h8000, 16'h0000},
    {16'h0100, 16'h8081, 16'h8000, 16'h8000, 16'h007F},
    {16'h8080, 16'h8080, 16'h8000, 16'h8000, 16'h8100},
    {16'h0040, 16'h0040, 16'h0040, 16'h0040, 16'h0100},
    // infinities
    {16'h7F80, 16'h3F80, 16'h8000, 16'h8000, 16'h7F80},
    {16'h7F80, 16'hFF80, 16'h8000, 16'h8000, 16'h7FC0},
    {16'hFF80, 16'hFF80, 16'h8000, 16'h8000, 16'hFF80},
    {16'hFF80, 16'h7F7F, 16'h8000, 16'h8000, 16'hFF80},
    {16'h3F80, 16'h7F80, 16'h7F80, 16'h8000, 16'h7F80},
    {16'h3F80, 16'hFF80, 16'h7F80, 16'h8000, 16'h7FC0},
    // NaNs of both signs and payloads
    {16'h7FC1, 16'h8000, 16'h8000, 16'h8000, 16'h7FC0},
    {16'hFFC0, 16'h8000, 16'h8000, 16'h8000, 16'h7FC0},
    {16'h7F81, 16'h8000, 16'h8000, 16'h8000, 16'h7FC0},
    {16'hFF81, 16'h3F80, 16'h8000, 16'h8000, 16'h7FC0},
    {16'h3F80, 16'hFFFF, 16'h8000, 16'h8000, 16'h7FC0},
    {16'h7F80, 16'h7FC5, 16'h8000, 16'h8000, 16'h7FC0},
    {16'h7FC0, 16'hFF80, 16'h7F80, 16'h0000, 16'h7FC0},
    {16'h3F80, 16'h3F80, 16'h7FFF, 16'h3F80, 16'h7FC0},
    // overflow
    {16'h7F7F, 16'h7F7F, 16'h8000, 16'h8000, 16'h7F80},
    {16'hFF7F, 16'hFF7F, 16'h8000, 16'h8000, 16'hFF80},
    {16'h7F7F, 16'h7F00, 16'h8000, 16'h8000, 16'h7F80},
    {16'h7F7F, 16'h7F7F, 16'hFF7F, 16'h8000, 16'h7F80},
    // overflow by BF16 rounding
    {16'h7F7F, 16'h7B00, 16'h8000, 16'h8000, 16'h7F80},
    {16'hFF7F, 16'hFB00, 16'h8000, 16'h8000, 16'hFF80},
    {16'h7F7F, 16'h7A80, 16'h8000, 16'h8000, 16'h7F7F},
    {16'h7F7F, 16'h7B00, 16'hFB00, 16'h8000, 16'h7F7F},
    // BF16 rounding, nearest even
    {16'h3F80, 16'h3B80, 16'h8000, 16'h8000, 16'h3F80},
    {16'h3F81, 16'h3B80, 16'h8000, 16'h8000, 16'h3F82},
    {16'h3F80, 16'h3B80, 16'h3B80, 16'h8000, 16'h3F81},
    {16'h3F80, 16'h3B00, 16'h8000, 16'h8000, 16'h3F80},
    {16'h3F80, 16'h3B80, 16'h3780, 16'h8000, 16'h3F81},
    {16'h3F80, 16'hB380, 16'h8000, 16'h8000, 16'h3F80},
    // FP32 rounding, seen after cancellation
    {16'h4B80, 16'h3F80, 16'hCB80, 16'h8000, 16'h0000},
    {16'h4B80, 16'h4040, 16'hCB80, 16'h8000, 16'h4080},
    {16'h4B80, 16'h4000, 16'hCB80, 16'h8000, 16'h4000},
    {16'h4B80, 16'h3FC0, 16'hCB80, 16'h8000, 16'h4000},
    {16'h7F7F, 16'h7300, 16'hFF7F, 16'h8000, 16'h0000},
    {16'h7F7F, 16'h7340, 16'hFF7F, 16'h8000, 16'h7380},
    {16'h3F80, 16'hB300, 16'hBF80, 16'h8000, 16'h0000},
    {16'h3F80, 16'hB340, 16'hBF80, 16'h8000, 16'hB380},
    {16'h4B80, 16'hBF40, 16'hCB80, 16'h8000, 16'hBF80}
  };

  // Four table cases on each row, one in each lane, 4 to 7 cycles apart
  function automatic void plan_table();
    int          offsets [16];
    int          gaps [4] = '{4, 5, 6, 7};
    logic [63:0] operand [4];
    logic [63:0] known;
    logic [79:0] entry;
    int          first;

    clear_plan();
    for (int index = 0; index < 16; index++)
      offsets[index] = 0;
    for (int row_index = 0; row_index < 2 * TABLE_CASES; row_index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        entry = TABLE[(row_index * 4 + lane * 5) % TABLE_CASES];
        for (int step = 0; step < 4; step++)
          operand[step][16*lane +: 16] = entry[79 - 16*step -: 16];
        known[16*lane +: 16] = entry[15:0];
      end
      for (int step = 1; step < 4; step++)
        offsets[step] = offsets[step-1] + gaps[(row_index + step) % 4];
      first = place_chain(ROW_BITS'(row_index * 3 + 1), offsets, 4);
      if (first < 0)
        bench_fault("table does not fit the plan");
      for (int step = 0; step < 4; step++) begin
        plan_data[first + offsets[step]] = operand[step];
        plan_fixed[first + offsets[step]] = 1'b1;
      end
      plan_known_mask[first + offsets[3]] = 4'hF;
      plan_known[first + offsets[3]] = known;
    end
  endfunction

  // Sticky bit at each position below the round bit, for each shift from 3
  // to 25, in every lane. S holds its leading bit, the bit under test and at
  // most one bit near the rounding point. L is added, then L and the leading
  // bit of S are taken off again, which leaves the rounding of S + L in the
  // upper half where the BF16 result shows it. Variants in order: L + S with
  // the guard bit set, L - S in the binade of L, L - S one binade lower, and
  // L - S just below a power of two.
  localparam int STICKY_TERMS = 6;
  localparam int STICKY_CASES = 276;

  function automatic logic sticky_operands(input int variant, input int distance, input int position,
                                           input int exponent, output logic [31:0] stored,
                                           output logic [31:0] last);
    int near;
    last = {1'b1, 8'(exponent), 23'd0};
    case (variant)
      0: begin
        near = distance - 1;
        last = {1'b0, 8'(exponent), 23'd0};
      end
      1: begin
        near = distance - 1;
        last = {1'b1, 8'(exponent), 7'h01, 16'd0};
      end
      2: near = distance - 2;
      default: near = 23;
    endcase
    if (near > 23)
      return 1'b0;
    stored = {1'b0, 8'(exponent - distance), 23'd0};
    if (near < 23)
      stored[near] = 1'b1;
    stored[position] = 1'b1;
    return 1'b1;
  endfunction

  function automatic logic [15:0] sticky_result(input logic [31:0] stored, input logic [31:0] last);
    logic [31:0] sum;
    sum = fp32_add(stored, last);
    sum = fp32_add(sum, last ^ FP32_NEG_ZERO);
    sum = fp32_add(sum, {!stored[31], stored[30:23], 23'd0});
    return bf16_round(sum);
  endfunction

  // Terms in request order, -0.0 in front, and the expected result
  function automatic void sticky_chain(input int distance, input int position,
                                       output logic [15:0] terms [STICKY_TERMS], output logic [15:0] result);
    logic [31:0] stored;
    logic [31:0] last;
    logic [31:0] without;
    logic        found;
    logic        flip;
    int          exponent;
    int          count;

    flip = 1'((distance + position) % 2);
    exponent = 120 + (distance + position) % 16;
    found = 1'b0;
    for (int variant = 0; (variant < 4) && !found; variant++) begin
      if (sticky_operands(variant, distance, position, exponent, stored, last)) begin
        without = stored;
        without[position] = 1'b0;
        found = sticky_result(stored, last) != sticky_result(without, last);
      end
    end
    if (!found)
      bench_fault($sformatf("no sticky case for shift %0d position %0d", distance, position));
    stored[31] = flip;
    last[31] = last[31] ^ flip;
    result = sticky_result(stored, last);

    for (int step = 0; step < STICKY_TERMS; step++)
      terms[step] = 16'h8000;
    count = 0;
    for (int index = 0; index < 23; index++)
      count += stored[index];
    count = STICKY_TERMS - 4 - count;
    terms[count] = {flip, stored[30:23], 7'd0};
    for (int index = 22; index >= 0; index--) begin
      if (stored[index]) begin
        count++;
        terms[count] = {flip, 8'(int'(stored[30:23]) - 23 + index), 7'd0};
      end
    end
    terms[STICKY_TERMS - 3] = last[31:16];
    terms[STICKY_TERMS - 2] = last[31:16] ^ 16'h8000;
    terms[STICKY_TERMS - 1] = {!flip, stored[30:23], 7'd0};
  endfunction

  // Chain c gives lane l the case (c + 69 l) modulo the case count, on rows
  // that the table leaves free
  function automatic void plan_sticky();
    int          offsets [16];
    int          gaps [4] = '{4, 5, 6, 7};
    int          shifts [STICKY_CASES];
    int          positions [STICKY_CASES];
    logic [15:0] terms [STICKY_TERMS];
    logic [15:0] result;
    logic [63:0] operand [STICKY_TERMS];
    logic [63:0] known;
    int          count;
    int          item;
    int          first;

    count = 0;
    for (int shift = 3; shift <= 25; shift++) begin
      for (int position = 0; position <= shift - 3; position++) begin
        shifts[count] = shift;
        positions[count] = position;
        count++;
      end
    end
    for (int index = 0; index < 16; index++)
      offsets[index] = 0;
    for (int chain = 0; chain < STICKY_CASES; chain++) begin
      for (int lane = 0; lane < 4; lane++) begin
        item = (chain + 69 * lane) % STICKY_CASES;
        sticky_chain(shifts[item], positions[item], terms, result);
        for (int step = 0; step < STICKY_TERMS; step++)
          operand[step][16*lane +: 16] = terms[step];
        known[16*lane +: 16] = result;
      end
      for (int step = 1; step < STICKY_TERMS; step++)
        offsets[step] = offsets[step-1] + gaps[(chain + step) % 4];
      first = place_chain(ROW_BITS'((chain < 170) ? 3 * chain + 2 : 3 * (chain - 170)), offsets, STICKY_TERMS);
      if (first < 0)
        bench_fault("sticky cases do not fit the plan");
      for (int step = 0; step < STICKY_TERMS; step++) begin
        plan_data[first + offsets[step]] = operand[step];
        plan_fixed[first + offsets[step]] = 1'b1;
      end
      plan_known_mask[first + offsets[STICKY_TERMS-1]] = 4'hF;
      plan_known[first + offsets[STICKY_TERMS-1]] = known;
    end
  endfunction

  // Cancellation down to a subnormal sum for every exponent of the larger
  // operand from 1 to 23, in every lane. V is written, 2^-127 is added
  // exactly, and -V leaves 2^-127 alone, so the normalize shift must stop
  // at the exponent of 1 from each starting exponent. From exponent 24 the
  // FP32 step of V exceeds 2^-127 and the addition is no longer exact.
  localparam int SUBNORMAL_CASES = 23;

  function automatic void plan_subnormal();
    int          offsets [16];
    int          gaps [4] = '{4, 5, 6, 7};
    logic [63:0] operand [3];
    logic [63:0] known;
    logic [15:0] value;
    logic [15:0] tiny;
    int          exponent;
    int          first;

    for (int index = 0; index < 16; index++)
      offsets[index] = 0;
    for (int chain = 0; chain < SUBNORMAL_CASES; chain++) begin
      for (int lane = 0; lane < 4; lane++) begin
        exponent = 1 + (chain + 6 * lane) % SUBNORMAL_CASES;
        value = {1'((chain + lane) % 2), 8'(exponent), 7'(37 * chain + 11 * lane)};
        tiny = {1'((chain / 2 + lane) % 2), 15'h0040};
        operand[0][16*lane +: 16] = value;
        operand[1][16*lane +: 16] = tiny;
        operand[2][16*lane +: 16] = value ^ 16'h8000;
        known[16*lane +: 16] = tiny;
      end
      offsets[1] = gaps[chain % 4];
      offsets[2] = offsets[1] + gaps[(chain + 1) % 4];
      first = place_chain(ROW_BITS'(318 + 3 * chain), offsets, 3);
      if (first < 0)
        bench_fault("subnormal cases do not fit the plan");
      for (int step = 0; step < 3; step++) begin
        plan_data[first + offsets[step]] = operand[step];
        plan_fixed[first + offsets[step]] = 1'b1;
      end
      plan_known_mask[first + offsets[2]] = 4'hF;
      plan_known[first + offsets[2]] = known;
    end
  endfunction

  // ==========================================================================
  // Reference model vectors
  // ==========================================================================
  logic [VECTOR_BITS-1:0] vectors [VECTOR_DEPTH];
  int                     vector_count;

  // Words left unread stay all ones, which no line of the file can be, so a
  // missing or short file fails in a two-state simulator too
  function automatic void load_vectors();
    int file;
    file = $fopen(VECTOR_FILE, "r");
    if (file == 0)
      bench_fault($sformatf("cannot read %s", VECTOR_FILE));
    $fclose(file);
    for (int index = 0; index < VECTOR_DEPTH; index++)
      vectors[index] = '1;
    $readmemh(VECTOR_FILE, vectors);

    vector_count = 0;
    while ((vector_count < VECTOR_DEPTH) && (vectors[vector_count][FIELD_END] !== 1'b1)) begin
      if ($isunknown(vectors[vector_count]))
        bench_fault($sformatf("vector %0d is unknown", vector_count));
      if (32'(vectors[vector_count][FIELD_ROW +: 12]) >= ROWS)
        bench_fault($sformatf("vector %0d has a row beyond the slice", vector_count));
      vector_count++;
    end
    if ((vector_count == VECTOR_DEPTH) || (vectors[vector_count] !== (VECTOR_BITS'(1) << FIELD_END)))
      bench_fault($sformatf("%s has no end word", VECTOR_FILE));
    if (vector_count == 0)
      bench_fault($sformatf("no vectors in %s", VECTOR_FILE));
    $display("%0d vectors from %s", vector_count, VECTOR_FILE);
  endfunction

  // ==========================================================================
  // Programs
  // ==========================================================================
  function automatic void add_stream(input int kind, input int count, input int mix, input int write_percent,
                                     input int emit_percent, input int idle_percent, input int renew_percent);
    if (phase_total >= PHASES)
      bench_fault("too many phases");
    phase_kind[phase_total] = kind;
    phase_count[phase_total] = count;
    phase_mix[phase_total] = mix;
    phase_write[phase_total] = write_percent;
    phase_emit[phase_total] = emit_percent;
    phase_idle[phase_total] = idle_percent;
    phase_renew[phase_total] = renew_percent;
    phase_total++;
  endfunction

  function automatic void add_phase(input int kind, input int count);
    add_stream(kind, count, MIX_WORKLOAD, 10, 50, 0, 1);
  endfunction

  // Each run starts in reset
  function automatic void build_program(input string test);
    int reset_lengths [8] = '{1, 1, 2, 3, 5, 8, 16, 20};
    int round;

    phase_total = 0;
    add_phase(PHASE_RESET, 4);
    if (test == "workload") begin
      // Few rows, so that most accumulates are forwarded, then many rows
      add_phase(PHASE_POOL, 8);
      add_phase(PHASE_IDLE, 4);
      add_phase(PHASE_PROBE, 3 * LATENCY);
      add_stream(PHASE_STREAM, 20000, MIX_WORKLOAD, 10, 50, 0, 1);
      add_phase(PHASE_POOL, POOL_MAX);
      add_stream(PHASE_STREAM, 20000, MIX_WORKLOAD, 10, 50, 0, 3);
    end else if (test == "forwarding") begin
      plan_forwarding(192);
      add_phase(PHASE_POOL, 10);
      add_stream(PHASE_PLAN, 0, MIX_WORKLOAD, 20, 100, 0, 5);
    end else if (test == "corners") begin
      plan_table();
      plan_sticky();
      plan_subnormal();
      add_phase(PHASE_POOL, 8);
      add_stream(PHASE_PLAN, 0, MIX_CORNER, 20, 100, 0, 5);
      add_phase(PHASE_POOL, 6);
      add_stream(PHASE_STREAM, 10000, MIX_CORNER, 20, 70, 5, 2);
    end else if (test == "reset") begin
      // Resets of 1 to 20 cycles, some of them close together
      add_phase(PHASE_POOL, 10);
      add_stream(PHASE_STREAM, 200, MIX_WORKLOAD, 10, 60, 0, 1);
      while (phase_total < RESET_PHASES) begin
        add_phase(PHASE_RESET, reset_lengths[random_below(8)]);
        add_phase(PHASE_FIRST, 1);
        add_stream(PHASE_STREAM, (random_below(6) == 0) ? random_below(4) : 8 + random_below(150),
                   MIX_WORKLOAD, 10, 60, 0, 1);
      end
    end else if (test == "reset_lengths") begin
      // Every length from 1 to 8 edges in turn, and longer ones, at rest,
      // in traffic and right behind the previous reset
      add_phase(PHASE_POOL, 10);
      add_stream(PHASE_STREAM, 100, MIX_WORKLOAD, 10, 60, 0, 1);
      round = 0;
      while (phase_total < RESET_PHASES) begin
        add_phase(PHASE_RESET, (round % 9 < 8) ? 1 + round % 9 : 9 + random_below(16));
        add_phase(PHASE_FIRST, 1);
        case (random_below(3))
          0: add_phase(PHASE_IDLE, LATENCY + 1 + random_below(12));
          1: add_stream(PHASE_STREAM, 8 + random_below(60), MIX_WORKLOAD, 10, 60, 20, 1);
          default: add_stream(PHASE_STREAM, random_below(4), MIX_WORKLOAD, 10, 60, 50, 1);
        endcase
        round++;
      end
    end else if (test == "vectors") begin
      load_vectors();
      add_phase(PHASE_VECTORS, vector_count);
    end else begin
      bench_fault($sformatf("unknown test %s", test));
    end
    add_phase(PHASE_IDLE, LATENCY + 4);
  endfunction

  // Number of cycles of a phase; a new pool takes none
  function automatic int start_phase(input int phase);
    case (phase_kind[phase])
      PHASE_POOL: begin
        fill_pool(phase_count[phase]);
        return 0;
      end
      PHASE_PROBE: begin
        probe_edge = edge_count + 1;
        probe_latency = -1;
        return phase_count[phase];
      end
      PHASE_PLAN: begin
        return plan_end;
      end
      default: begin
        return phase_count[phase];
      end
    endcase
  endfunction

  // Inputs of one cycle. Idle cycles carry random control and data, which
  // must be ignored.
  function automatic void choose_cycle(input int phase, input int cycle, output logic reset, output logic valid,
                                       output logic accumulate, output logic emit,
                                       output logic [ROW_BITS-1:0] row, output logic use_random_data,
                                       output logic [63:0] data, output logic [3:0] known_mask,
                                       output logic [63:0] known);
    logic [31:0]            control;
    int                     index;
    logic [VECTOR_BITS-1:0] vector;

    control = next_random();
    reset = 1'b0;
    valid = 1'b0;
    accumulate = control[0];
    emit = control[1];
    row = control[31 -: ROW_BITS];
    use_random_data = 1'b0;
    data = random_word();
    known_mask = 4'd0;
    known = 64'd0;

    case (phase_kind[phase])

      // Requests sent during reset must leave no trace
      PHASE_RESET: begin
        reset = 1'b1;
        index = eligible_pool_index();
        if (index >= 0) begin
          valid = 1'b1;
          emit = 1'b1;
          row = pool_rows[index];
        end
      end

      PHASE_STREAM: begin
        if (random_below(100) >= phase_idle[phase])
          choose_stream(phase, valid, accumulate, emit, row);
        use_random_data = valid;
      end

      // First cycle after reset, an accumulate whose operand comes from a macro
      PHASE_FIRST: begin
        index = eligible_pool_index();
        if (index < 0)
          bench_fault("no row free after reset");
        valid = 1'b1;
        row = pool_rows[index];
        accumulate = model_defined[row];
        emit = 1'b1;
        use_random_data = 1'b1;
      end

      // Latency of one isolated write
      PHASE_PROBE: begin
        if (cycle == 0) begin
          valid = 1'b1;
          row = pool_rows[0];
          accumulate = 1'b0;
          emit = 1'b1;
          use_random_data = 1'b1;
        end
      end

      // Every planned request emits, and free cycles take pool requests
      PHASE_PLAN: begin
        if (plan_used[cycle]) begin
          valid = 1'b1;
          row = plan_row[cycle];
          accumulate = plan_accumulate[cycle];
          emit = 1'b1;
          use_random_data = !plan_fixed[cycle];
          data = plan_data[cycle];
          known_mask = plan_known_mask[cycle];
          known = plan_known[cycle];
        end else begin
          choose_stream(phase, valid, accumulate, emit, row);
          use_random_data = valid;
        end
      end

      // The file's answer is checked beside the bench's own
      PHASE_VECTORS: begin
        vector = vectors[cycle];
        if (vector[FIELD_VALID]) begin
          valid = 1'b1;
          accumulate = vector[FIELD_ACCUMULATE];
          emit = vector[FIELD_EMIT];
          row = vector[FIELD_ROW +: ROW_BITS];
          data = vector[FIELD_DATA +: 64];
          known_mask = {4{emit}};
          known = vector[FIELD_EXPECTED +: 64];
          if (accumulate && !model_defined[row])
            bench_fault($sformatf("vector %0d accumulates on a row never written", cycle));
        end
      end

      default: begin
      end
    endcase

    // A cycle without a request still carries random fields, which must be ignored
    if (!valid) begin
      accumulate = control[0];
      emit = control[1];
      row = control[31 -: ROW_BITS];
    end
  endfunction

  function automatic void end_cycle(input int phase, input int cycle, input int cycles);
    case (phase_kind[phase])
      PHASE_RESET: begin
        if ((cycle == cycles - 1) && (rsp_valid !== 1'b0))
          mismatch("rsp_valid not low at the end of reset");
      end
      PHASE_PROBE: begin
        if ((probe_latency < 0) && (rsp_valid === 1'b1))
          probe_latency = edge_count - probe_edge;
        if (cycle == cycles - 1) begin
          $display("FIGURE latency_cycles %0d", probe_latency);
          if (probe_latency != LATENCY)
            mismatch($sformatf("latency %0d cycles, %0d expected", probe_latency, LATENCY));
        end
      end
      default: begin
      end
    endcase
  endfunction

  task automatic run_phase(input int phase);
    int                  cycles;
    logic                reset;
    logic                valid;
    logic                accumulate;
    logic                emit;
    logic [ROW_BITS-1:0] row;
    logic                use_random_data;
    logic [63:0]         data;
    logic [3:0]          known_mask;
    logic [63:0]         known;

    cycles = start_phase(phase);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      choose_cycle(phase, cycle, reset, valid, accumulate, emit, row, use_random_data, data, known_mask, known);
      if (use_random_data)
        data = random_data(row, phase_mix[phase]);
      drive(reset, valid, accumulate, emit, row, data, known_mask, known);
      end_cycle(phase, cycle, cycles);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  string       test_name;
  logic [63:0] seed;

  initial begin
    seed = 64'd1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);

    // Stimulus state
    pool_size = 0;
    for (int row = 0; row < ROWS; row++)
      reserved[row] = 1'b0;

    // Inputs, reset asserted from the start
    core_rst_n = 1'b0;
    req_valid = 1'b0;
    req_accumulate = 1'b0;
    req_emit = 1'b0;
    req_row = '0;
    req_data = '0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    drive_known_mask = 4'd0;
    drive_known = 64'd0;

    build_program(test_name);
    for (int phase = 0; phase < phase_total; phase++)
      run_phase(phase);
    for (int index = 0; index < HISTORY; index++)
      if (expect_valid[index])
        mismatch("response still expected at the end");
    finish_bench();
  end

endmodule
