// ============================================================================
// agg_slice48_tb.sv : self-checking testbench of the 48-slot slice
// ============================================================================
`timescale 1ns / 1ps

module agg_slice48_tb;

  import agg_pkg::*;
  import agg_engine_tb_float::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int LATENCY         = 6;
  localparam int MIN_DISTANCE    = 4;
  localparam int ROWS            = 1 << ROW_BITS;
  localparam int LANES           = 4;
  localparam int HISTORY         = 8;
  localparam int SENT_HISTORY    = 64;
  localparam int REPORT_LIMIT    = 20;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int SPECIAL_COUNT   = 24;
  localparam int ACTIVE          = 12;
  localparam int REQUESTS        = 6000;
  localparam int BURST_MAX       = 8;

  localparam logic [63:0] PROBE_DATA = 64'h8000_8000_8000_8000;

  // Reset pin changes
  localparam int AFTER_EDGE  = 0;
  localparam int NEGEDGE     = 1;
  localparam int OFF_EDGE    = 2;
  localparam int BEFORE_EDGE = 3;

  // First request after a reset
  localparam int FIRST_WRITE     = 0;
  localparam int FIRST_RETAINED  = 1;
  localparam int FIRST_ABANDONED = 2;
  localparam int FIRST_COMPLETED = 3;
  localparam int FIRST_NONE      = 4;

  // Value mixes
  localparam int MIX_NORMAL  = 0;
  localparam int MIX_WIDE    = 1;
  localparam int MIX_SPECIAL = 2;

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
  // Rows and values
  // ==========================================================================
  // A row is {copy, slot[5:4], slot[3:0], flit}, so its top three bits are
  // the bank code and the low seven the address within the bank.
  function automatic logic [ROW_BITS-1:0] make_row(input int code, input int address);
    return {code[2:0], address[6:0]};
  endfunction

  function automatic int row_code(input logic [ROW_BITS-1:0] row);
    return int'(row[ROW_BITS-1 -: 3]);
  endfunction

  function automatic bit row_used(input logic [ROW_BITS-1:0] row);
    return row[ROW_BITS-2 -: 2] != 2'b11;
  endfunction

  function automatic int used_code(input int index);
    return (index < 3) ? index : index + 1;
  endfunction

  function automatic logic [ROW_BITS-1:0] random_used_row();
    return make_row(used_code($urandom_range(5)), $urandom_range(127));
  endfunction

  function automatic logic [ROW_BITS-1:0] random_unused_row();
    return make_row(($urandom_range(1) == 0) ? 3 : 7, $urandom_range(127));
  endfunction

  function automatic bit listed(input logic [ROW_BITS-1:0] rows[$], input logic [ROW_BITS-1:0] row);
    foreach (rows[index]) begin
      if (rows[index] == row) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Zeros, infinities, NaNs, subnormals, the smallest and largest normals,
  // and ones with their neighbours
  localparam logic [15:0] SPECIALS [SPECIAL_COUNT] = '{
    16'h0000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0, 16'hFFC0, 16'h7F81, 16'hFFFF,
    16'h0001, 16'h8001, 16'h007F, 16'h807F, 16'h0080, 16'h8080, 16'h0040, 16'h7F7F,
    16'hFF7F, 16'h3F80, 16'hBF80, 16'h3F81, 16'hBF81, 16'h7F00, 16'h0081, 16'h8081
  };

  function automatic logic [15:0] random_value(input int mix);
    logic [15:0] value;
    int          pick;

    value = 16'($urandom);
    case (mix)
      MIX_NORMAL: begin
        value[14:7] = 8'($urandom_range(136, 118));
      end
      MIX_WIDE: begin
        value[14:7] = 8'($urandom_range(254, 0));
      end
      default: begin
        pick = $urandom_range(99);
        if (pick < 25) begin
          value = SPECIALS[$urandom_range(SPECIAL_COUNT - 1)];
        end else if (pick < 40) begin
          value[14:7] = 8'd0;
        end else if (pick < 55) begin
          value[14:7] = 8'($urandom_range(3, 1));
        end else if (pick < 70) begin
          value[14:7] = 8'($urandom_range(254, 248));
        end else begin
          value[14:7] = 8'($urandom_range(254, 0));
        end
      end
    endcase
    return value;
  endfunction

  // 2^(biased - 127), subnormal below biased exponent 1
  function automatic logic [15:0] power_of_two(input int biased);
    if (biased >= 1) begin
      return {1'b0, 8'(biased), 7'd0};
    end
    if (biased >= -6) begin
      return {1'b0, 8'd0, 7'(1 << (6 + biased))};
    end
    return 16'h0000;
  endfunction

  // 2^(biased - 127) times (2 - 2^(1 - count)), a run of count ones
  function automatic logic [15:0] run_of_ones(input int biased, input int count);
    return {1'b0, 8'(biased), 7'(((1 << (count - 1)) - 1) << (8 - count))};
  endfunction

  function automatic logic [63:0] random_data(input int mix);
    logic [63:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      data[16*lane +: 16] = random_value(mix);
    end
    return data;
  endfunction

  // Every lane of a value this close to the negation of another cancels
  // down to its low bits, which exercises the long normalization shifts.
  function automatic logic [63:0] near_negation(input logic [63:0] data);
    logic [63:0] result;
    result = data ^ 64'h8000_8000_8000_8000;
    for (int lane = 0; lane < LANES; lane++) begin
      result[16*lane +: 3] = result[16*lane +: 3] ^ 3'($urandom);
    end
    return result;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================
  typedef struct packed {
    logic                   alive;
    logic                   emit;
    logic                   known;
    logic [ROW_BITS-1:0]    row;
    logic [LANES-1:0][31:0] sum;
  } flight_t;

  logic [LANES-1:0][31:0] stored             [ROWS];
  bit                     stored_known       [ROWS];
  int                     accepted_edge      [ROWS];
  flight_t                flight             [HISTORY];

  // Data registers of the slice
  // S0 loads at every edge, and each later stage when the stage before holds
  // a request or the edge is in reset. Stages 2 to 5 are S2, S3, S4 and R,
  // each held as the FP32 sum of the operand and addend pair that S2 took.
  logic [63:0]            stage_s0_data;
  bit                     stage_s0_accumulate;
  logic [63:0]            stage_s1_input;
  bit                     stage_s1_accumulate;
  logic [LANES-1:0][31:0] stage_sum   [2:5];
  bit                     stage_known [2:5];
  bit                     stage_valid [0:4];
  bit                     result_loaded;

  int edge_count;
  int reset_run;
  int last_reset_edge;
  int first_high_edge;

  // Macro pins expected at the latest edge
  int                  expect_reads;
  int                  expect_writes;
  logic [ROW_BITS-1:0] expect_read_row;
  logic [ROW_BITS-1:0] expect_write_row;
  bit                  expect_write_known;
  logic [63:0]         expect_write_halves [2];
  bit                  read_next;
  logic [ROW_BITS-1:0] read_next_row;

  // Outputs expected after the latest edge
  bit          checking;
  bit          expect_valid;
  bit          expect_data_judged;
  bit          expect_data_capture;
  logic [63:0] expect_data;

  // Outcome counts
  int checked_results;
  int undefined_results;
  int responses_seen;
  int reset_data_checks;
  int first_requests_checked;
  int unused_requests;
  int macro_reads_checked;
  int macro_writes_checked;
  int forward_seen [8][4];

  // ==========================================================================
  // Errors and finish
  // ==========================================================================
  real   period_ns;
  int    errors;
  string test_name;
  int    seed;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISS at edge %0d: %s", edge_count, message);
    end
  endfunction

  task automatic finish_bench();
    $display("results checked %0d, undefined results %0d, results after reset %0d",
             checked_results, undefined_results, reset_data_checks);
    $display("macro reads %0d and writes %0d checked at the pins", macro_reads_checked, macro_writes_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL, %0d misses", errors);
      $error("agg_slice48_tb: %0d misses", errors);
    end
    $finish;
  endtask

  function automatic int history_slot(input int edge_number);
    return edge_number & (HISTORY - 1);
  endfunction

  function automatic logic [63:0] rounded(input logic [LANES-1:0][31:0] sum);
    logic [63:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[16*lane +: 16] = fp32_to_bf16(sum[lane]);
    end
    return result;
  endfunction

  function automatic logic [LANES-1:0][31:0] lane_sums(input logic [LANES-1:0][31:0] operand,
                                                       input logic [63:0] data);
    logic [LANES-1:0][31:0] sum;
    for (int lane = 0; lane < LANES; lane++) begin
      sum[lane] = fp32_add(operand[lane], bf16_widen(data[16*lane +: 16]));
    end
    return sum;
  endfunction

  // Model rows are updated when the slice writes the macro, six edges after
  // the request, so a reset in between leaves the row as it was. The operand
  // of an accumulate is the youngest live request for the row, else the row.
  function automatic void accept(input int now, input bit accumulate, input bit emit,
                                 input logic [ROW_BITS-1:0] row, input logic [63:0] data);
    flight_t                entry;
    flight_t                older;
    logic [LANES-1:0][31:0] operand;
    bit                     operand_known;
    int                     distance;

    operand       = {LANES{FP32_NEGATIVE_ZERO}};
    operand_known = 1'b1;
    if (accumulate) begin
      operand_known = 1'b0;
      if (row_used(row)) begin
        operand       = stored[row];
        operand_known = stored_known[row];
        for (int back = LATENCY - 1; back >= 1; back--) begin
          older = flight[history_slot(now - back)];
          if (older.alive && (older.row == row)) begin
            if (back < MIN_DISTANCE) begin
              fail($sformatf("testbench sent row 0x%03h %0d edges after the last request", row, back));
            end
            operand       = older.sum;
            operand_known = older.known;
          end
        end
      end
    end

    // Forwarding distances reached
    distance = now - accepted_edge[row];
    if (accumulate && operand_known && row_used(row) && (accepted_edge[row] > last_reset_edge) &&
        (distance >= 4) && (distance <= 7)) begin
      forward_seen[row_code(row)][distance - 4]++;
    end
    accepted_edge[row] = now;
    if (!row_used(row)) begin
      unused_requests++;
    end
    if ((now == first_high_edge) && operand_known) begin
      first_requests_checked++;
    end

    entry.alive = 1'b1;
    entry.emit  = emit;
    entry.known = operand_known;
    entry.row   = row;
    entry.sum   = lane_sums(operand, data);
    flight[history_slot(now)] = entry;
  endfunction

  always @(posedge core_clk) begin : model
    flight_t                done;
    bit                     reset_low;
    logic [LANES-1:0][31:0] shown_sum;
    bit                     shown_known;
    bit                     shown_fresh;

    edge_count = edge_count + 1;
    reset_low  = (core_rst_n !== 1'b1);

    // Read of the request sampled at the edge before
    expect_reads    = read_next ? 2 : 0;
    expect_read_row = read_next_row;
    read_next       = 1'b0;

    // Request leaving R
    // Its macro write is sampled on this edge, also when the edge is the
    // first of a reset, because the write enable was set by the edge before.
    expect_valid  = 1'b0;
    expect_writes = 0;
    done = flight[history_slot(edge_count - LATENCY)];
    if (done.alive) begin
      flight[history_slot(edge_count - LATENCY)].alive = 1'b0;
      if (row_used(done.row)) begin
        expect_writes          = 2;
        expect_write_row       = done.row;
        expect_write_known     = done.known;
        expect_write_halves[0] = {done.sum[1], done.sum[0]};
        expect_write_halves[1] = {done.sum[3], done.sum[2]};
        stored[done.row]       = done.sum;
        stored_known[done.row] = done.known;
      end
      if (!reset_low) begin
        expect_valid = done.emit;
        if (done.known) begin
          checked_results++;
        end else begin
          undefined_results++;
        end
      end
    end

    // rsp_data after this edge is the rounding of R before it
    shown_sum   = stage_sum[5];
    shown_known = stage_known[5];
    shown_fresh = result_loaded;

    // Data register loads
    result_loaded = stage_valid[4] || reset_low;
    for (int stage = 5; stage >= 3; stage--) begin
      if (stage_valid[stage - 1] || reset_low) begin
        stage_sum[stage]   = stage_sum[stage - 1];
        stage_known[stage] = stage_known[stage - 1];
      end
    end
    // At an edge in reset an accumulate operand is left free, request or not.
    if (stage_valid[1] && !reset_low) begin
      stage_sum[2]   = flight[history_slot(edge_count - 2)].sum;
      stage_known[2] = flight[history_slot(edge_count - 2)].known;
    end else if (reset_low) begin
      stage_sum[2]   = lane_sums({LANES{FP32_NEGATIVE_ZERO}}, stage_s1_input);
      stage_known[2] = !stage_s1_accumulate;
    end
    if (stage_valid[0] || reset_low) begin
      stage_s1_input = stage_s0_data;
    end
    stage_s1_accumulate = stage_s0_accumulate;
    stage_s0_data       = req_data;
    stage_s0_accumulate = req_accumulate;
    for (int stage = 4; stage >= 1; stage--) begin
      stage_valid[stage] = stage_valid[stage - 1] && !reset_low;
    end
    stage_valid[0] = (req_valid === 1'b1) && !reset_low;

    if (reset_low) begin
      // Checks start at the second edge of the first reset, since the first
      // one samples the macro pins that the unknown start state set.
      checking = checking || (last_reset_edge == edge_count - 1);
      for (int back = 1; back < LATENCY; back++) begin
        flight[history_slot(edge_count - back)].alive = 1'b0;
      end
      expect_data_judged  = 1'b0;
      expect_data_capture = 1'b0;
      last_reset_edge     = edge_count;
      reset_run++;
    end else begin
      // Expected rsp_data
      // An undefined R is taken from the pins once after it loads, and must
      // then hold until R loads again.
      if (shown_known) begin
        expect_data         = rounded(shown_sum);
        expect_data_judged  = 1'b1;
        expect_data_capture = 1'b0;
      end else if (shown_fresh || (reset_run > 0)) begin
        expect_data_judged  = 1'b0;
        expect_data_capture = 1'b1;
      end

      if (reset_run > 0) begin
        first_high_edge = edge_count;
        if (shown_known) begin
          reset_data_checks++;
        end
        reset_run = 0;
      end

      if (req_valid === 1'b1) begin
        accept(edge_count, req_accumulate, req_emit, req_row, req_data);
        read_next     = req_accumulate && row_used(req_row);
        read_next_row = req_row;
      end
    end
  end

  // ==========================================================================
  // Response checker
  // ==========================================================================
  always @(negedge core_clk) begin : response_check
    if (checking) begin
      if (rsp_valid !== expect_valid) begin
        fail($sformatf("rsp_valid %b, expected %b", rsp_valid, expect_valid));
      end
      if (rsp_valid === 1'b1) begin
        responses_seen++;
      end
      if (expect_data_capture) begin
        expect_data         = rsp_data;
        expect_data_capture = 1'b0;
        expect_data_judged  = 1'b1;
      end else if (expect_data_judged && (rsp_data !== expect_data)) begin
        fail($sformatf("rsp_data %016h, expected %016h", rsp_data, expect_data));
      end
    end
  end

  // ==========================================================================
  // Macro pins
  // ==========================================================================
  // The macro model records the pins of each instance at every edge. Its
  // instances are counted rather than named, because a netlist renames them,
  // so each edge must show exactly the pair of the addressed bank reading and
  // the pair of R's bank writing, and no macro at all for an unused row.
  always @(negedge core_clk) begin : macro_check
    int          reading;
    int          writing;
    logic [63:0] written [2];

    if (checking) begin
      if (fakeregfile_128x64_reads::instances != 12) begin
        fail($sformatf("%0d register file macros, the slice has 12", fakeregfile_128x64_reads::instances));
      end
      reading = 0;
      writing = 0;
      for (int index = 0; index < fakeregfile_128x64_reads::instances; index++) begin
        if (fakeregfile_128x64_reads::read_recorded[index] && fakeregfile_128x64_reads::read_enable[index]) begin
          reading++;
          if (fakeregfile_128x64_reads::read_address[index] !== expect_read_row[6:0]) begin
            fail($sformatf("macro read address 0x%02h, expected 0x%02h",
                           fakeregfile_128x64_reads::read_address[index], expect_read_row[6:0]));
          end
        end
        if (fakeregfile_128x64_reads::write_recorded[index] && fakeregfile_128x64_reads::write_enable[index]) begin
          if (writing < 2) begin
            written[writing] = fakeregfile_128x64_reads::write_data[index];
          end
          writing++;
          if (fakeregfile_128x64_reads::write_address[index] !== expect_write_row[6:0]) begin
            fail($sformatf("macro write address 0x%02h, expected 0x%02h",
                           fakeregfile_128x64_reads::write_address[index], expect_write_row[6:0]));
          end
          if (fakeregfile_128x64_reads::write_mask[index] !== '1) begin
            fail("macro write mask not all ones");
          end
        end
      end
      if (reading != expect_reads) begin
        fail($sformatf("%0d macros read, expected %0d", reading, expect_reads));
      end
      if (writing != expect_writes) begin
        fail($sformatf("%0d macros written, expected %0d", writing, expect_writes));
      end
      if ((writing == 2) && expect_write_known &&
          !(((written[0] === expect_write_halves[0]) && (written[1] === expect_write_halves[1])) ||
            ((written[0] === expect_write_halves[1]) && (written[1] === expect_write_halves[0])))) begin
        fail($sformatf("macro write data %016h and %016h, expected lanes 1:0 %016h and lanes 3:2 %016h",
                       written[0], written[1], expect_write_halves[0], expect_write_halves[1]));
      end
      macro_reads_checked  += reading;
      macro_writes_checked += writing;
    end
  end

  // ==========================================================================
  // Rows after a reset
  // ==========================================================================
  // These rows follow the reset rule alone, apart from the model. A request
  // sampled at edge t writes its row at edge t+6 when edges t+1 to t+5
  // sample core_rst_n high, and writes nothing otherwise.
  typedef struct {
    int                     request_edge;
    int                     reset_edge;
    logic [ROW_BITS-1:0]    row;
    logic [LANES-1:0][31:0] sum;
    bit                     on_reset_edge;
    bit                     lost_request;
  } readback_t;

  logic [LANES-1:0][31:0] rule_sum           [ROWS];
  bit                     rule_on_reset_edge [ROWS];
  bit                     rule_lost_request  [ROWS];
  readback_t              readbacks          [$];
  int                     rows_read_back;
  int                     rows_wrong;
  int                     rows_written_on_reset;
  int                     rows_with_lost_request;

  function automatic void note_readback(input logic [ROW_BITS-1:0] row, input int request_edge,
                                        input int reset_edge);
    readback_t entry;

    entry.request_edge  = request_edge;
    entry.reset_edge    = reset_edge;
    entry.row           = row;
    entry.sum           = rule_sum[row];
    entry.on_reset_edge = rule_on_reset_edge[row];
    entry.lost_request  = rule_lost_request[row];
    readbacks.push_back(entry);
  endfunction

  function automatic string row_fate(input readback_t entry);
    if (entry.on_reset_edge) begin
      return entry.lost_request ? "written at the first reset edge, a later request lost" :
                                  "written at the first reset edge";
    end
    return entry.lost_request ? "kept, its request in flight lost" : "kept";
  endfunction

  // These misses have a report limit of their own, because a fault that
  // shows at the macro pins fills the common one long before the rows are
  // read back.
  function automatic void fail_row(input string message);
    errors++;
    rows_wrong++;
    if (rows_wrong <= REPORT_LIMIT) begin
      $display("MISS at edge %0d: %s", edge_count, message);
    end
  endfunction

  // Each read-back is an accumulate of -0.0 with emit, so its response is
  // the row rounded to BF16.
  always @(negedge core_clk) begin : readback_check
    readback_t due;

    while ((readbacks.size() > 0) && (readbacks[0].request_edge + LATENCY <= edge_count)) begin
      due = readbacks.pop_front();
      if (due.request_edge + LATENCY != edge_count) begin
        fail($sformatf("read-back of row 0x%03h from edge %0d was not judged", due.row, due.request_edge));
      end else if ((rsp_valid !== 1'b1) || (rsp_data !== rounded(due.sum))) begin
        fail_row($sformatf("row 0x%03h after the reset at edge %0d reads %016h with rsp_valid %b, %s",
                           due.row, due.reset_edge, rsp_data, rsp_valid,
                           $sformatf("the reset rule gives %016h (%s)", rounded(due.sum), row_fate(due))));
      end
      rows_read_back++;
      if (due.on_reset_edge) begin
        rows_written_on_reset++;
      end
      if (due.lost_request) begin
        rows_with_lost_request++;
      end
    end
  end

  // ==========================================================================
  // Request driver
  // ==========================================================================
  int                  last_use      [ROWS];
  logic [ROW_BITS-1:0] sent_row      [SENT_HISTORY];
  bit                  sent_valid    [SENT_HISTORY];
  int                  sent_edge     [SENT_HISTORY];
  int                  sent_requests;

  // Every edge samples req_valid low unless a task drove it for that edge.
  always @(posedge core_clk) begin : valid_clear
    req_valid <= 1'b0;
  end

  task automatic drive(input bit valid, input bit accumulate, input bit emit,
                       input logic [ROW_BITS-1:0] row, input logic [63:0] data);
    int upcoming;

    upcoming = edge_count + 1;
    req_valid      = valid;
    req_accumulate = accumulate;
    req_emit       = emit;
    req_row        = row;
    req_data       = data;
    scan_in        = 4'($urandom);
    sent_valid[upcoming % SENT_HISTORY] = valid;
    sent_row[upcoming % SENT_HISTORY]   = row;
    sent_edge[upcoming % SENT_HISTORY]  = upcoming;
  endtask

  // Idle pins carry noise, which the slice must ignore while req_valid is low.
  task automatic idle(input int cycles = 1);
    repeat (cycles) begin
      @(negedge core_clk);
      drive(1'b0, 1'($urandom), 1'($urandom), ROW_BITS'($urandom), {$urandom, $urandom});
    end
  endtask

  function automatic bit row_free(input logic [ROW_BITS-1:0] row, input int at_edge);
    return (at_edge - last_use[row]) >= MIN_DISTANCE;
  endfunction

  // Sends a request at the first edge that keeps the row four edges clear.
  task automatic send(input bit accumulate, input bit emit, input logic [ROW_BITS-1:0] row,
                      input logic [63:0] data);
    @(negedge core_clk);
    while (!row_free(row, edge_count + 1)) begin
      drive(1'b0, 1'($urandom), 1'($urandom), ROW_BITS'($urandom), {$urandom, $urandom});
      @(negedge core_clk);
    end
    last_use[row] = edge_count + 1;
    sent_requests++;
    drive(1'b1, accumulate, emit, row, data);
  endtask

  // Reads a row back without changing it, because x + (-0.0) is x.
  task automatic probe(input logic [ROW_BITS-1:0] row);
    send(1'b1, 1'b1, row, PROBE_DATA);
  endtask

  task automatic drain();
    idle(LATENCY + 4);
  endtask

  // ==========================================================================
  // Reset control
  // ==========================================================================
  // Called at the negedge before edge n, with the pins of edge n set. The
  // change is made so that first_edge is the first edge to sample the level:
  // 1 ps after the edge before it, 2 ps before first_edge itself, at the
  // negedge between them, or at some point of that cycle. A write in the
  // same time step as the edge is not used, because simulators order it
  // differently against the design's flops.
  task automatic schedule_reset(input bit level, input int first_edge, input int style);
    int  waits;
    real offset;

    waits  = first_edge - (edge_count + 1);
    offset = period_ns * (0.05 + 0.4 * real'($urandom_range(1000)) / 1000.0);
    if (waits < 1) begin
      fail("testbench scheduled a reset change too late");
    end
    fork
      begin
        repeat (waits) @(posedge core_clk);
        case (style)
          AFTER_EDGE: begin
            #0.001;
          end
          NEGEDGE: begin
            @(negedge core_clk);
          end
          BEFORE_EDGE: begin
            @(negedge core_clk);
            #(period_ns / 2.0 - 0.002);
          end
          default: begin
            if ($urandom_range(1) == 0) begin
              @(negedge core_clk);
            end
            #(offset);
          end
        endcase
        core_rst_n = level;
      end
    join_none
  endtask

  // Power-up reset of thirteen edges, with no accumulate six edges before
  // its end, so that rsp_data is defined from the first edge after it
  task automatic initial_reset();
    int first_high;

    core_rst_n = 1'b0;
    idle(4);
    first_high = edge_count + 10;
    schedule_reset(1'b1, first_high, NEGEDGE);
    while (edge_count + 2 < first_high) begin
      @(negedge core_clk);
      drive(1'b1, (edge_count + 1 != first_high - LATENCY), 1'b1, ROW_BITS'($urandom), random_data(MIX_WIDE));
    end
  endtask

  // Picks a row for the request at the first edge after a reset, from the
  // requests sent before it. Returns 0 when no sent row fits.
  function automatic bit pick_sent_row(input int earliest, input int latest, input int first_high,
                                       output logic [ROW_BITS-1:0] row);
    for (int edge_number = latest; edge_number >= earliest; edge_number--) begin
      if (sent_valid[edge_number % SENT_HISTORY] && (sent_edge[edge_number % SENT_HISTORY] == edge_number)) begin
        row = sent_row[edge_number % SENT_HISTORY];
        if (row_used(row) && stored_known[row] && row_free(row, first_high) && (last_use[row] == edge_number)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // A reset in mid-traffic of length edges, with junk requests while it is
  // asserted and a request at the first edge that samples core_rst_n high.
  // The accumulate input six edges before that edge decides whether rsp_data
  // is defined after the reset, so it is forced low when asked, also on the
  // request already set up for the edge before the reset.
  task automatic reset_episode(input int length, input int assert_style, input int release_style,
                               input int first_kind, input bit pass_through);
    int                  first_low;
    int                  first_high;
    int                  upcoming;
    bit                  accumulate;
    bit                  found;
    logic [ROW_BITS-1:0] row;

    first_low  = edge_count + 2;
    first_high = first_low + length;
    schedule_reset(1'b0, first_low, assert_style);
    schedule_reset(1'b1, first_high, release_style);
    if (length == LATENCY - 1) begin
      req_accumulate = !pass_through;
    end

    // Requests in reset
    repeat (length) begin
      @(negedge core_clk);
      upcoming   = edge_count + 1;
      accumulate = 1'($urandom);
      if (upcoming == first_high - LATENCY) begin
        accumulate = !pass_through;
      end
      drive(1'($urandom_range(3) != 0), accumulate, 1'b1, ROW_BITS'($urandom), random_data(MIX_WIDE));
    end

    // Request at the first edge after the reset
    found = 1'b0;
    case (first_kind)
      FIRST_ABANDONED: found = pick_sent_row(first_low - 5, first_low - 1, first_high, row);
      FIRST_COMPLETED: found = pick_sent_row(first_low - 6, first_low - 6, first_high, row);
      default:         found = 1'b0;
    endcase
    if (!found && (first_kind != FIRST_WRITE)) begin
      for (int attempt = 0; attempt < 200; attempt++) begin
        row = random_used_row();
        if (stored_known[row] && (last_use[row] <= first_high - 8)) begin
          found = 1'b1;
          break;
        end
      end
    end
    if (!found) begin
      do begin
        row = random_used_row();
      end while (!row_free(row, first_high));
    end
    @(negedge core_clk);
    if (edge_count + 1 != first_high) begin
      fail("testbench lost the edge count of a reset");
    end
    if (first_kind == FIRST_NONE) begin
      drive(1'b0, 1'($urandom), 1'($urandom), row, random_data(MIX_WIDE));
    end else begin
      last_use[row] = first_high;
      sent_requests++;
      drive(1'b1, found, 1'b1, row, random_data(MIX_NORMAL));
    end
    @(negedge core_clk);
    if (first_high_edge != first_high) begin
      fail($sformatf("reset released at edge %0d, testbench expected %0d", first_high_edge, first_high));
    end
    drive(1'b0, 1'b0, 1'b0, '0, '0);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Laps over a list of rows: each row in turn, so that every request has
  // the previous one for its row exactly as many edges before as there are
  // rows. The first lap writes.
  task automatic run_laps(input logic [ROW_BITS-1:0] rows[$], input int laps, input int emit_percent,
                          input int mix);
    for (int lap = 0; lap < laps; lap++) begin
      foreach (rows[index]) begin
        send(lap > 0, $urandom_range(99) < emit_percent, rows[index], random_data(mix));
      end
    end
  endtask

  // Random requests on a hot set of rows and on the whole row space
  task automatic run_random(input int requests, input int reset_every);
    logic [ROW_BITS-1:0] hot [16];
    logic [ROW_BITS-1:0] row;
    bit                  accumulate;
    int                  mix;

    for (int index = 0; index < 16; index++) begin
      hot[index] = (index < 14) ? random_used_row() : random_unused_row();
    end
    for (int count = 0; count < requests; count++) begin
      if ($urandom_range(99) < 8) begin
        idle($urandom_range(3, 1));
      end
      row = ($urandom_range(99) < 60) ? hot[$urandom_range(15)] :
            ($urandom_range(99) < 6)  ? random_unused_row() : random_used_row();
      accumulate = row_used(row) ? (stored_known[row] && ($urandom_range(99) < 75)) : 1'($urandom);
      mix        = ($urandom_range(99) < 80) ? MIX_NORMAL : MIX_WIDE;
      send(accumulate, 1'($urandom), row, random_data(mix));
      if ((reset_every > 0) && (count % reset_every == reset_every - 1)) begin
        reset_episode($urandom_range(8, 1), $urandom_range(3), $urandom_range(3), $urandom_range(3),
                      1'($urandom));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Sustained traffic shaped as at the engine: rounds of a slot and copy,
  // each of one to eight packets of one to eight flits, the first packet
  // writing, the others accumulating and the last emitting.
  task automatic run_workload();
    int                  round_slot    [ACTIVE];
    int                  round_copy    [ACTIVE];
    int                  round_members [ACTIVE];
    int                  round_length  [ACTIVE];
    int                  round_sent    [ACTIVE];
    bit                  slot_busy     [48][2];
    int                  choice;
    int                  start_edge;
    int                  start_count;
    int                  latency;
    int                  probe_edge;
    logic [ROW_BITS-1:0] row;
    bit                  last_packet;

    // Latency of a lone request
    idle(8);
    row = random_used_row();
    send(1'b0, 1'b1, row, random_data(MIX_NORMAL));
    probe_edge = edge_count + 1;
    latency    = -1;
    for (int wait_cycles = 0; wait_cycles < 12; wait_cycles++) begin
      idle();
      if ((latency < 0) && (rsp_valid === 1'b1)) begin
        latency = edge_count - probe_edge;
      end
    end
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LATENCY) begin
      fail($sformatf("latency %0d cycles, the specification gives %0d", latency, LATENCY));
    end

    // Rounds in progress
    for (int slot = 0; slot < 48; slot++) begin
      slot_busy[slot] = '{1'b0, 1'b0};
    end
    for (int index = 0; index < ACTIVE; index++) begin
      do begin
        round_slot[index] = $urandom_range(47);
        round_copy[index] = $urandom_range(1);
      end while (slot_busy[round_slot[index]][round_copy[index]]);
      slot_busy[round_slot[index]][round_copy[index]] = 1'b1;
      round_members[index] = $urandom_range(8, 1);
      round_length[index]  = $urandom_range(8, 1);
      round_sent[index]    = 0;
    end

    start_edge  = edge_count;
    start_count = sent_requests;
    while (sent_requests - start_count < REQUESTS) begin
      // A round whose first row is clear at the next edge, else any
      choice = $urandom_range(ACTIVE - 1);
      for (int attempt = 0; attempt < ACTIVE; attempt++) begin
        int candidate;
        candidate = (choice + attempt) % ACTIVE;
        row = make_row(round_copy[candidate] * 4 + round_slot[candidate] / 16, (round_slot[candidate] % 16) * 8);
        if (row_free(row, edge_count + 2)) begin
          choice = candidate;
          break;
        end
      end

      last_packet = (round_sent[choice] == round_members[choice] - 1);
      for (int flit = 0; flit < round_length[choice]; flit++) begin
        if ($urandom_range(99) < 2) begin
          idle();
        end
        row = make_row(round_copy[choice] * 4 + round_slot[choice] / 16, (round_slot[choice] % 16) * 8 + flit);
        send(round_sent[choice] > 0, last_packet, row,
             random_data(($urandom_range(99) < 90) ? MIX_NORMAL : MIX_WIDE));
      end
      round_sent[choice]++;

      // Next round on this entry: the other copy of the slot, or a free slot
      if (last_packet) begin
        slot_busy[round_slot[choice]][round_copy[choice]] = 1'b0;
        if ($urandom_range(1) == 0) begin
          round_copy[choice] = 1 - round_copy[choice];
        end
        while (slot_busy[round_slot[choice]][round_copy[choice]]) begin
          round_slot[choice] = $urandom_range(47);
        end
        slot_busy[round_slot[choice]][round_copy[choice]] = 1'b1;
        round_members[choice] = $urandom_range(8, 1);
        round_length[choice]  = $urandom_range(8, 1);
        round_sent[choice]    = 0;
      end
    end
    $display("workload %0d requests in %0d cycles, %0.3f requests per cycle", REQUESTS,
             edge_count - start_edge, real'(REQUESTS) / real'(edge_count - start_edge));
    drain();
  endtask

  // Accumulates at exactly 4, 5, 6 and 7 edges behind, in every bank
  task automatic run_forwarding();
    logic [ROW_BITS-1:0] rows [$];
    logic [ROW_BITS-1:0] row;
    int                  codes [$];
    int                  address;

    for (int distance = 4; distance <= 7; distance++) begin
      // One address in several banks
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        codes = '{0, 1, 2, 3, 4, 5, 6, 7};
        codes.shuffle();
        address = $urandom_range(127);
        rows.delete();
        for (int index = 0; index < distance; index++) begin
          rows.push_back(make_row(codes[index], address));
        end
        run_laps(rows, 5, 70, MIX_NORMAL);
      end

      // Several addresses in one bank
      for (int index = 0; index < 6; index++) begin
        rows.delete();
        while (rows.size() < distance) begin
          row = make_row(used_code(index), $urandom_range(127));
          if (!listed(rows, row)) begin
            rows.push_back(row);
          end
        end
        run_laps(rows, 4, 50, MIX_NORMAL);
      end

      // Rows anywhere, sums carried through laps without emit
      rows.delete();
      while (rows.size() < distance) begin
        row = random_used_row();
        if (!listed(rows, row)) begin
          rows.push_back(row);
        end
      end
      run_laps(rows, 8, 15, MIX_NORMAL);
    end

    // A row that differs in one bit, 4 and 5 edges behind, must not forward
    for (int bit_index = 0; bit_index < ROW_BITS; bit_index++) begin
      for (int distance = 4; distance <= 5; distance++) begin
        logic [ROW_BITS-1:0] base;
        do begin
          base = random_used_row();
        end while (!row_used(base ^ (1 << bit_index)));
        rows.delete();
        for (int index = 0; index < 8; index++) begin
          rows.push_back('0);
        end
        rows[0]        = base;
        rows[distance] = base ^ (1 << bit_index);
        for (int index = 1; index < 8; index++) begin
          if (index != distance) begin
            do begin
              row = random_used_row();
            end while (listed(rows, row));
            rows[index] = row;
          end
        end
        run_laps(rows, 3, 100, MIX_NORMAL);
      end
    end

    // Mixed distances on one hot set
    run_random(1200, 0);
    drain();

    for (int code = 0; code < 8; code++) begin
      if (row_used(make_row(code, 0))) begin
        $display("bank code %0d: accumulates 4, 5, 6 and 7 edges behind %0d %0d %0d %0d", code,
                 forward_seen[code][0], forward_seen[code][1], forward_seen[code][2], forward_seen[code][3]);
      end
      for (int distance = 4; distance <= 7; distance++) begin
        if (row_used(make_row(code, 0)) && (forward_seen[code][distance - 4] == 0)) begin
          fail($sformatf("no accumulate %0d edges behind in bank code %0d", distance, code));
        end
      end
    end
  endtask

  // Every used row written, accumulated and read back, in shuffled orders
  task automatic run_banks();
    logic [ROW_BITS-1:0] order [$];

    for (int index = 0; index < 6; index++) begin
      for (int address = 0; address < 128; address++) begin
        order.push_back(make_row(used_code(index), address));
      end
    end

    order.shuffle();
    foreach (order[index]) begin
      send(1'b0, $urandom_range(3) == 0, order[index], random_data(MIX_NORMAL));
    end
    order.shuffle();
    foreach (order[index]) begin
      send(1'b1, 1'($urandom), order[index], random_data(MIX_NORMAL));
    end
    order.shuffle();
    foreach (order[index]) begin
      probe(order[index]);
    end
    drain();
  endtask

  // Rows of slots 48 to 63 hold nothing: their writes must leave every used
  // row as it was, and their emits still give rsp_valid.
  task automatic run_unused_banks();
    logic [ROW_BITS-1:0] order [$];
    logic [ROW_BITS-1:0] unused;
    logic [ROW_BITS-1:0] alias_row;
    int                  distance;

    for (int index = 0; index < 6; index++) begin
      for (int address = 0; address < 128; address++) begin
        order.push_back(make_row(used_code(index), address));
      end
    end
    order.shuffle();
    foreach (order[index]) begin
      send(1'b0, 1'b0, order[index], random_data(MIX_NORMAL));
    end

    // Each unused row, then a used row of the same address 4 to 7 edges behind
    for (int copy = 0; copy < 2; copy++) begin
      for (int address = 0; address < 128; address++) begin
        unused    = make_row(copy * 4 + 3, address);
        alias_row = make_row(used_code($urandom_range(5)), address);
        distance  = 4 + (address % 4);
        send(1'($urandom), 1'($urandom), unused, random_data(MIX_WIDE));
        for (int filler = 1; filler < distance; filler++) begin
          send(1'($urandom), 1'($urandom), random_unused_row(), random_data(MIX_WIDE));
        end
        send(1'b1, 1'b1, alias_row, random_data(MIX_NORMAL));
      end
    end

    order.shuffle();
    foreach (order[index]) begin
      probe(order[index]);
    end
    drain();

    if (unused_requests < 512) begin
      fail($sformatf("only %0d requests reached unused rows", unused_requests));
    end
  endtask

  // Resets in mid-traffic, asserted and released on and off the clock edges
  task automatic run_reset();
    logic [ROW_BITS-1:0] hot [$];
    logic [ROW_BITS-1:0] row;
    int                  lengths        [14] = '{1, 1, 1, 2, 3, 4, 5, 5, 6, 7, 9, 17, 5, 6};
    int                  assert_styles  [14] = '{NEGEDGE, AFTER_EDGE, OFF_EDGE, BEFORE_EDGE, OFF_EDGE, NEGEDGE,
                                                 AFTER_EDGE, BEFORE_EDGE, NEGEDGE, AFTER_EDGE, OFF_EDGE, BEFORE_EDGE,
                                                 NEGEDGE, OFF_EDGE};
    int                  release_styles [14] = '{NEGEDGE, AFTER_EDGE, OFF_EDGE, AFTER_EDGE, BEFORE_EDGE, BEFORE_EDGE,
                                                 NEGEDGE, OFF_EDGE, AFTER_EDGE, BEFORE_EDGE, AFTER_EDGE, OFF_EDGE,
                                                 BEFORE_EDGE, NEGEDGE};

    while (hot.size() < 40) begin
      row = random_used_row();
      if (!listed(hot, row)) begin
        hot.push_back(row);
      end
    end
    foreach (hot[index]) begin
      send(1'b0, 1'b0, hot[index], random_data(MIX_NORMAL));
    end

    for (int episode = 0; episode < 14; episode++) begin
      for (int count = 0; count < 30; count++) begin
        row = hot[$urandom_range(hot.size() - 1)];
        send(stored_known[row] && ($urandom_range(3) != 0), 1'($urandom_range(3) != 0), row,
             random_data(MIX_NORMAL));
      end
      reset_episode(lengths[episode], assert_styles[episode], release_styles[episode], episode % 4,
                    episode % 3 != 2);
      for (int count = 0; count < 12; count++) begin
        row = hot[$urandom_range(hot.size() - 1)];
        send(stored_known[row], 1'b1, row, random_data(MIX_NORMAL));
      end
    end

    // Two resets with two edges between them
    reset_episode(2, AFTER_EDGE, BEFORE_EDGE, FIRST_RETAINED, 1'b1);
    reset_episode(1, OFF_EDGE, NEGEDGE, FIRST_WRITE, 1'b1);

    // Resets that leave in R what a data register held before them
    // After idle edges a reset of three edges passes S2 on to R, and a reset
    // of one edge shortly after another passes S4, so each shows whether
    // that register loaded at an edge where it should have held.
    for (int episode = 0; episode < 8; episode++) begin
      row = hot[$urandom_range(hot.size() - 1)];
      send(stored_known[row], 1'b1, row, random_data(MIX_NORMAL));
      idle($urandom_range(5, 2));
      reset_episode(3, episode % 4, (episode + 1) % 4, FIRST_NONE, 1'b1);
      idle($urandom_range(3, 1));
      reset_episode(1, (episode + 2) % 4, (episode + 3) % 4, FIRST_WRITE, 1'b1);
      idle($urandom_range(3, 1));
    end

    run_reset_rows(hot);

    drain();
    foreach (hot[index]) begin
      probe(hot[index]);
    end
    drain();

    if (reset_data_checks < 6) begin
      fail($sformatf("rsp_data after a reset judged only %0d times", reset_data_checks));
    end
    if (first_requests_checked < 14) begin
      fail($sformatf("only %0d first requests after a reset had a defined result", first_requests_checked));
    end
  endtask

  // Every row of the set is written, then each episode sends a burst up to
  // the reset and reads every row back after it.
  task automatic run_reset_rows(input logic [ROW_BITS-1:0] rows[$]);
    int          lengths        [12] = '{1, 1, 2, 3, 4, 5, 6, 7, 9, 17, 1, 5};
    int          assert_styles  [12] = '{AFTER_EDGE, NEGEDGE, OFF_EDGE, BEFORE_EDGE, AFTER_EDGE, NEGEDGE,
                                         OFF_EDGE, BEFORE_EDGE, AFTER_EDGE, NEGEDGE, BEFORE_EDGE, OFF_EDGE};
    int          release_styles [12] = '{BEFORE_EDGE, AFTER_EDGE, NEGEDGE, OFF_EDGE, OFF_EDGE, BEFORE_EDGE,
                                         AFTER_EDGE, NEGEDGE, NEGEDGE, OFF_EDGE, AFTER_EDGE, BEFORE_EDGE};
    logic [63:0] data;

    drain();
    foreach (rows[index]) begin
      data = random_data(MIX_NORMAL);
      send(1'b0, 1'($urandom), rows[index], data);
      rule_sum[rows[index]] = lane_sums({LANES{FP32_NEGATIVE_ZERO}}, data);
    end

    for (int episode = 0; episode < 12; episode++) begin
      reset_rows_episode(rows, lengths[episode], assert_styles[episode], release_styles[episode], episode % 2 == 0);
    end
    drain();

    $display("rows after a reset: %0d read back, %0d against the reset rule, %0d written at the first reset edge, %s",
             rows_read_back, rows_wrong, rows_written_on_reset,
             $sformatf("%0d with a request lost", rows_with_lost_request));
    if (rows_read_back != 12 * rows.size()) begin
      fail($sformatf("%0d rows read back after a reset, expected %0d", rows_read_back, 12 * rows.size()));
    end
    if ((rows_written_on_reset < 4) || (rows_with_lost_request < 24)) begin
      fail("too few rows written at the first reset edge or with a lost request were read back");
    end
  endtask

  // Some rows of the burst come again four edges later, and a gap may leave
  // R empty when the reset asserts. The row read back at the first edge
  // after the reset is the one that R wrote at the reset edge, or else one
  // whose request was lost.
  task automatic reset_rows_episode(input logic [ROW_BITS-1:0] rows[$], input int length, input int assert_style,
                                    input int release_style, input bit first_written);
    logic [ROW_BITS-1:0] order            [$];
    logic [ROW_BITS-1:0] burst_row        [BURST_MAX];
    bit                  burst_accumulate [BURST_MAX];
    logic [63:0]         burst_data       [BURST_MAX];
    int                  burst_edge       [BURST_MAX];
    logic [ROW_BITS-1:0] row;
    logic [ROW_BITS-1:0] first_row;
    int                  burst_length;
    int                  gap;
    int                  first_low;
    int                  first_high;
    bit                  found;

    drain();
    foreach (rows[index]) begin
      rule_on_reset_edge[rows[index]] = 1'b0;
      rule_lost_request[rows[index]]  = 1'b0;
    end

    // Burst
    order = rows;
    order.shuffle();
    burst_length = $urandom_range(BURST_MAX, 5);
    gap          = ($urandom_range(2) == 0) ? $urandom_range(burst_length - 1, 1) : -1;
    for (int index = 0; index < burst_length; index++) begin
      if (index == gap) begin
        idle();
      end
      row = order[index];
      if ((index >= MIN_DISTANCE) && ($urandom_range(1) == 0)) begin
        row = burst_row[index - MIN_DISTANCE];
      end
      burst_row[index]        = row;
      burst_accumulate[index] = $urandom_range(3) != 0;
      burst_data[index]       = random_data(MIX_NORMAL);
      send(burst_accumulate[index], 1'($urandom), row, burst_data[index]);
      burst_edge[index] = last_use[row];
    end

    // Rows by the rule
    first_low  = edge_count + 2;
    first_high = first_low + length;
    for (int index = 0; index < burst_length; index++) begin
      row = burst_row[index];
      if (burst_edge[index] <= first_low - LATENCY) begin
        rule_sum[row] = lane_sums(burst_accumulate[index] ? rule_sum[row] : {LANES{FP32_NEGATIVE_ZERO}},
                                  burst_data[index]);
        rule_on_reset_edge[row] = (burst_edge[index] == first_low - LATENCY);
      end else begin
        rule_lost_request[row] = 1'b1;
      end
    end

    // Reset, with requests to the same rows while it is asserted
    schedule_reset(1'b0, first_low, assert_style);
    schedule_reset(1'b1, first_high, release_style);
    repeat (length) begin
      @(negedge core_clk);
      drive(1'b1, 1'($urandom), 1'($urandom), rows[$urandom_range(rows.size() - 1)], random_data(MIX_WIDE));
    end

    // Read-back at the first edge after the reset
    found = 1'b0;
    for (int index = 0; index < burst_length; index++) begin
      row = burst_row[index];
      if (!found && row_free(row, first_high) &&
          (first_written ? rule_on_reset_edge[row] : (rule_lost_request[row] && !rule_on_reset_edge[row]))) begin
        first_row = row;
        found     = 1'b1;
      end
    end
    if (!found) begin
      do begin
        first_row = rows[$urandom_range(rows.size() - 1)];
      end while (!row_free(first_row, first_high));
    end
    @(negedge core_clk);
    if (edge_count + 1 != first_high) begin
      fail("testbench lost the edge count of a reset");
    end
    last_use[first_row] = first_high;
    sent_requests++;
    drive(1'b1, 1'b1, 1'b1, first_row, PROBE_DATA);
    note_readback(first_row, first_high, first_low);

    // Every other row
    foreach (rows[index]) begin
      if (rows[index] != first_row) begin
        probe(rows[index]);
        note_readback(rows[index], last_use[rows[index]], first_low);
      end
    end
    if (first_high_edge != first_high) begin
      fail($sformatf("reset released at edge %0d, testbench expected %0d", first_high_edge, first_high));
    end
  endtask

  // Programs of six requests on one row, the first a write, each lane with
  // its own six BF16 terms. All lanes of a row run the same case with their
  // own exponent and sign, so that every case reaches every lane.
  typedef logic [5:0][15:0]            lane_program_t;
  typedef logic [5:0][LANES-1:0][15:0] row_program_t;

  // A smaller operand whose only bit below the round bit is bit lost_bit,
  // added to 2^E at lead_distance places with the guard bit set. Only that
  // bit in the sticky bit rounds the sum up, and subtracting the terms again
  // leaves the rounding, one unit in the last place of 2^E.
  function automatic lane_program_t sticky_program(input int lead_distance, input int lost_bit);
    lane_program_t terms;
    int            exponent;

    exponent = $urandom_range(200, 48);
    terms[3] = power_of_two(exponent);
    terms[4] = power_of_two(exponent) ^ 16'h8000;
    if (lead_distance == 24) begin
      terms[0] = power_of_two(exponent - 24);
      terms[1] = power_of_two(exponent - 47 + lost_bit);
      terms[2] = 16'h0000;
      terms[5] = 16'h0000;
    end else begin
      terms[0] = power_of_two(exponent - lead_distance);
      terms[1] = power_of_two(exponent - 24);
      terms[2] = power_of_two(exponent - lead_distance - 23 + lost_bit);
      terms[5] = power_of_two(exponent - lead_distance) ^ 16'h8000;
    end
    return terms;
  endfunction

  // A sum that cancels down to 2^(E - depth): 2^E + 2^(E - depth) - 2^E, or
  // a run of depth ones below 2^E, written eight at a time, minus 2^E. The
  // normalize shift then takes every depth, and near exponent 1 the
  // subnormal limit stops it.
  function automatic lane_program_t cancel_program(input int depth, input bit complement, input bit near_one);
    lane_program_t terms;
    int            exponent;

    terms = '0;
    if (!complement) begin
      exponent = near_one ? $urandom_range(10, 1) : $urandom_range(250, depth + 1);
      terms[0] = power_of_two(exponent);
      terms[1] = power_of_two(exponent - depth);
    end else begin
      exponent = $urandom_range(250, 26);
      for (int chunk = 0; chunk < 3; chunk++) begin
        if (depth > 8 * chunk) begin
          terms[chunk] = run_of_ones(exponent - 1 - 8 * chunk, (depth - 8 * chunk > 8) ? 8 : depth - 8 * chunk);
        end
      end
    end
    terms[5] = power_of_two(exponent) ^ 16'h8000;
    return terms;
  endfunction

  function automatic void add_lane(inout row_program_t row_terms, input int lane, input lane_program_t terms);
    logic [15:0] sign;

    sign = $urandom_range(1) ? 16'h8000 : 16'h0000;
    for (int step = 0; step < 6; step++) begin
      row_terms[step][lane] = terms[step] ^ sign;
    end
  endfunction

  task automatic run_programs(input row_program_t programs[$]);
    logic [ROW_BITS-1:0] rows [$];
    logic [ROW_BITS-1:0] row;
    int                  first;
    int                  group;

    first = 0;
    while (first < programs.size()) begin
      group = $urandom_range(7, 4);
      if (first + group > programs.size()) begin
        group = programs.size() - first;
      end
      rows.delete();
      while (rows.size() < group) begin
        row = random_used_row();
        if (!listed(rows, row)) begin
          rows.push_back(row);
        end
      end
      for (int step = 0; step < 6; step++) begin
        foreach (rows[index]) begin
          send(step > 0, (step == 5) || ($urandom_range(3) == 0), rows[index], programs[first + index][step]);
        end
      end
      first += group;
    end
  endtask

  // Each sweep is one loop over a case number, because a simulator that
  // unrolls short nested loops would copy the case builders hundreds of times.
  task automatic run_exact_cases();
    row_program_t programs [$];
    row_program_t row_terms;
    int           lead_distance;
    int           lost_bit;
    int           depth;
    int           variant;

    // Sticky bit from each lost bit, at each alignment
    for (int number = 0; number < 22 * 22; number++) begin
      lead_distance = 3 + number / 22;
      lost_bit      = number % 22;
      if ((lead_distance != 23) && (lost_bit <= lead_distance - 3)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          add_lane(row_terms, lane, sticky_program(lead_distance, lost_bit));
        end
        programs.push_back(row_terms);
      end
    end

    // Cancellation to each depth
    for (int number = 0; number < 24 * 3; number++) begin
      depth   = 1 + number / 3;
      variant = number % 3;
      if ((variant == 2) || (depth <= 23)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          add_lane(row_terms, lane, cancel_program(depth, variant == 2, variant == 1));
        end
        programs.push_back(row_terms);
      end
    end

    programs.shuffle();
    run_programs(programs);
  endtask

  // NaN, infinities, subnormals, signed zeros, overflow and cancellation
  task automatic run_special();
    logic [ROW_BITS-1:0] rows [$];
    logic [ROW_BITS-1:0] row;
    logic [63:0]         data;
    logic [63:0]         previous [8];
    int                  pair;
    int                  group;

    // Every special value alone
    for (int index = 0; index < SPECIAL_COUNT; index += LANES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        data[16*lane +: 16] = SPECIALS[index + lane];
      end
      send(1'b0, 1'b1, random_used_row(), data);
    end

    // Every ordered pair of special values, a write then an accumulate
    pair = 0;
    while (pair < SPECIAL_COUNT * SPECIAL_COUNT) begin
      group = 4 + (pair / 16) % 4;
      rows.delete();
      while (rows.size() < group) begin
        row = random_used_row();
        if (!listed(rows, row)) begin
          rows.push_back(row);
        end
      end
      for (int lap = 0; lap < 2; lap++) begin
        foreach (rows[index]) begin
          for (int lane = 0; lane < LANES; lane++) begin
            int pair_index;
            pair_index = (pair + index * LANES + lane) % (SPECIAL_COUNT * SPECIAL_COUNT);
            data[16*lane +: 16] = SPECIALS[(lap == 0) ? pair_index / SPECIAL_COUNT : pair_index % SPECIAL_COUNT];
          end
          send(lap > 0, 1'b1, rows[index], data);
        end
      end
      pair += group * LANES;
    end

    // Chains of mixed values with near cancellations
    for (int chain = 0; chain < 120; chain++) begin
      group = 4 + chain % 4;
      rows.delete();
      while (rows.size() < group) begin
        row = random_used_row();
        if (!listed(rows, row)) begin
          rows.push_back(row);
        end
      end
      for (int lap = 0; lap < 5; lap++) begin
        foreach (rows[index]) begin
          case ($urandom_range(3))
            0:       data = random_data(MIX_SPECIAL);
            1:       data = random_data(MIX_WIDE);
            default: data = (lap == 0) ? random_data(MIX_NORMAL) : near_negation(previous[index]);
          endcase
          previous[index] = data;
          send(lap > 0, $urandom_range(99) < 60, rows[index], data);
        end
      end
    end

    // Sums next to the largest finite value, where rounding to BF16 can
    // overflow while the FP32 sum stays finite
    for (int chain = 0; chain < 40; chain++) begin
      row = random_used_row();
      data = {4{16'h7F7F}};
      data[15] = 1'($urandom);
      data[47] = 1'($urandom);
      send(1'b0, 1'b1, row, data);
      for (int step = 0; step < 4; step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          data[16*lane +: 16] = {data[16*lane + 15], 8'($urandom_range(254, 240)), 7'($urandom)};
        end
        send(1'b1, 1'b1, row, data);
      end
    end

    run_exact_cases();
    run_random(600, 0);
    drain();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    core_clk       = 1'b0;
    core_rst_n     = 1'b0;
    req_valid      = 1'b0;
    req_accumulate = 1'b0;
    req_emit       = 1'b0;
    req_row        = '0;
    req_data       = '0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Model and driver state
    // Every variable is set here, because the sign-off build starts
    // uninitialised variables at random values.
    for (int row = 0; row < ROWS; row++) begin
      last_use[row]      = -100;
      accepted_edge[row] = -100;
      stored_known[row]  = 1'b0;
      stored[row]        = '0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      flight[index] = '0;
    end
    for (int stage = 2; stage <= 5; stage++) begin
      stage_sum[stage]   = '0;
      stage_known[stage] = 1'b0;
    end
    for (int stage = 0; stage <= 4; stage++) begin
      stage_valid[stage] = 1'b0;
    end
    stage_s0_data       = '0;
    stage_s0_accumulate = 1'b1;
    stage_s1_input      = '0;
    stage_s1_accumulate = 1'b1;
    result_loaded       = 1'b0;
    for (int index = 0; index < SENT_HISTORY; index++) begin
      sent_valid[index] = 1'b0;
      sent_row[index]   = '0;
      sent_edge[index]  = -1;
    end
    for (int code = 0; code < 8; code++) begin
      for (int distance = 0; distance < 4; distance++) begin
        forward_seen[code][distance] = 0;
      end
    end
    errors                 = 0;
    edge_count             = 0;
    reset_run              = 0;
    last_reset_edge        = -1;
    first_high_edge        = -1;
    checking               = 1'b0;
    expect_valid           = 1'b0;
    expect_data_judged     = 1'b0;
    expect_data_capture    = 1'b0;
    expect_data            = '0;
    expect_reads           = 0;
    expect_writes          = 0;
    expect_read_row        = '0;
    expect_write_row       = '0;
    expect_write_known     = 1'b0;
    read_next              = 1'b0;
    read_next_row          = '0;
    checked_results        = 0;
    undefined_results      = 0;
    responses_seen         = 0;
    reset_data_checks      = 0;
    first_requests_checked = 0;
    unused_requests        = 0;
    sent_requests          = 0;
    macro_reads_checked    = 0;
    macro_writes_checked   = 0;
    rows_read_back         = 0;
    rows_wrong             = 0;
    rows_written_on_reset  = 0;
    rows_with_lost_request = 0;
    readbacks.delete();
    for (int row = 0; row < ROWS; row++) begin
      rule_sum[row]           = '0;
      rule_on_reset_edge[row] = 1'b0;
      rule_lost_request[row]  = 1'b0;
    end

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(period_ns * WATCHDOG_CYCLES);
        fail($sformatf("watchdog expired after %0d cycles in run %s", WATCHDOG_CYCLES, test_name));
        finish_bench();
      end
    join_none

    $display("run %s, seed %0d, core_clk period %0.3f ns, %0d slots", test_name, seed, period_ns, NUM_SLOTS);
    if (ROW_BITS != 10) begin
      fail($sformatf("the bench needs 10 row bits, the package gives %0d", ROW_BITS));
      finish_bench();
    end

    initial_reset();
    case (test_name)
      "workload":     run_workload();
      "forwarding":   run_forwarding();
      "banks":        run_banks();
      "unused_banks": run_unused_banks();
      "reset":        run_reset();
      "special":      run_special();
      "random":       run_random(2500, 400);
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    drain();
    if (responses_seen == 0) begin
      fail("no response was seen");
    end
    finish_bench();
  end

endmodule
