// ============================================================================
// agg_range_tb.sv : heads at slots beyond NUM_SLOTS
// ============================================================================
`timescale 1ns / 1ps

module agg_range_tb;

  import agg_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  SLOT_SPAN       = 2 ** SLOT_BITS;
  localparam int  LATENCY         = 11;
  localparam int  QUIET_EDGES     = LATENCY + 4;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam int  RESPONSE_WAIT   = 100;
  localparam int  RETRY_LIMIT     = 50;
  localparam int  PRINT_LIMIT     = 40;
  localparam real RING_PERIOD_NS  = 4.0;

  // The ring edges fall 537 ps after a multiple of 4 ns, which is on no core
  // edge at 1.111 ns (simulated as 1.112 ns) or 1.25 ns.
  localparam real RING_PHASE_NS   = 0.537;

  // Groups: ranks 0 to 2 in group 1, rank 4 alone in group 3
  localparam int          GROUP        = 1;
  localparam logic [15:0] GROUP_MASK   = 16'h0007;
  localparam int          SINGLE_GROUP = 3;
  localparam int          SINGLE_RANK  = 4;

  // Register addresses
  localparam logic [7:0] ADDRESS_MASKS      = 8'h00;
  localparam logic [7:0] ADDRESS_SLOT_CLEAR = 8'h10;
  localparam logic [7:0] ADDRESS_COUNTERS   = 8'h18;
  localparam logic [7:0] ADDRESS_CLOSED     = 8'h40;
  localparam logic [7:0] ADDRESS_BITMAP     = 8'h80;

  localparam int    COUNTERS      = 5;
  localparam int    COUNTER_RANGE = 4;
  localparam string COUNTER_NAMES [COUNTERS] = '{
    "closed drops", "duplicate drops", "not-a-member drops", "length drops", "slot-out-of-range drops"
  };

  // Heads beyond NUM_SLOTS. The two slots that each one would read in a
  // table of NUM_SLOTS entries (its index less the top bit, and its index
  // modulo NUM_SLOTS) hold state that would decide it, such as the same
  // rank's bit, a closed copy or all members of the round but this rank.
  // Case 4 uses the slots of case 3.
  localparam int CASES = 5;
  localparam int CASE_SLOT   [CASES] = '{NUM_SLOTS + 2, NUM_SLOTS, NUM_SLOTS + 3, SLOT_SPAN - 1, SLOT_SPAN - 1};
  localparam int CASE_PARITY [CASES] = '{0, 0, 1, 0, 0};
  localparam int CASE_RANK   [CASES] = '{0, SINGLE_RANK, 2, 9, 1};
  localparam int CASE_GROUP  [CASES] = '{GROUP, SINGLE_GROUP, GROUP, GROUP, GROUP};
  localparam int CASE_LENGTH [CASES] = '{4, 2, 4, 8, 3};

  // Result flits of the run: 2 x 2 from the closed copies of case 1, 3 from
  // the last slot, and 2 x (4 + 4 + 3) from the rounds that complete
  localparam int RESULT_FLITS = 29;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                 core_clk;
  logic                 core_rst_n;
  logic                 in_valid;
  logic                 in_ready;
  logic [FLIT_BITS-1:0] in_data;
  logic                 in_last;
  logic [SLOT_BITS-1:0] in_slot;
  logic                 in_parity;
  logic [3:0]           in_rank;
  logic [3:0]           in_group;
  logic                 out_valid;
  logic [FLIT_BITS-1:0] out_data;
  logic                 out_last;
  logic [SLOT_BITS-1:0] out_slot;
  logic                 out_parity;
  logic [3:0]           out_group;
  logic                 ring_clk;
  logic                 ring_rst_n;
  logic                 ring_in_valid;
  logic [31:0]          ring_in_data;
  logic                 ring_out_valid;
  logic [31:0]          ring_out_data;
  logic                 scan_en;
  logic [8:0]           scan_in;
  logic [8:0]           scan_out;

  agg_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .in_slot        (in_slot),
    .in_parity      (in_parity),
    .in_rank        (in_rank),
    .in_group       (in_group),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_slot       (out_slot),
    .out_parity     (out_parity),
    .out_group      (out_group),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    longint               edge_number;
    logic                 emit;
    logic [FLIT_BITS-1:0] data;
    logic                 last;
    logic [SLOT_BITS-1:0] slot;
    logic                 parity;
    logic [3:0]           group;
  } transfer_t;

  real         period_ns;
  int          miss_count;
  longint      core_cycle;
  longint      last_transfer_edge;
  logic        checking_outputs;
  int          result_flits;
  int          dropped_flits;
  transfer_t   transfers [$];
  logic [15:0] counter_expected [COUNTERS];

  function automatic void report_miss(input string message);
    miss_count++;
    if (miss_count <= PRINT_LIMIT) begin
      $display("MISS at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(posedge core_clk) begin
    if (core_cycle > WATCHDOG_CYCLES) begin
      report_miss($sformatf("watchdog: still running after %0d core cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL: %0d misses", miss_count);
      $error("agg_range bench failed");
      $finish;
    end
  end

  // ==========================================================================
  // BF16 values
  // ==========================================================================
  // Lane j of flit k carries m times 2**k, negative in odd lanes, so that
  // sums of small integers stay exact and every row and sign differ.
  function automatic logic [15:0] bf16_integer(input int value, input int scale, input logic negative);
    int exponent;

    exponent = 0;
    while ((value >> (exponent + 1)) != 0) begin
      exponent++;
    end
    return {negative, 8'(127 + exponent + scale), 7'((value << (7 - exponent)) & 8'h7F)};
  endfunction

  function automatic logic [FLIT_BITS-1:0] flit_of(input int value, input int index);
    logic [FLIT_BITS-1:0] flit;

    for (int lane = 0; lane < FLIT_BITS / 16; lane++) begin
      flit[16*lane +: 16] = bf16_integer(value, index, lane % 2 == 1);
    end
    return flit;
  endfunction

  function automatic int rank_value(input int rank);
    return rank + 1;
  endfunction

  // ==========================================================================
  // Ingress monitor
  // ==========================================================================
  // in_ready changes only on a core edge, so the value seen at the falling
  // edge is the one that the next rising edge samples. The driver changes the
  // other inputs at the falling edge, and they are read at the rising one.
  logic                 ready_seen;
  logic                 flit_emit;
  logic [FLIT_BITS-1:0] flit_result;

  always @(negedge core_clk) begin
    ready_seen = in_ready;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if ((in_valid === 1'b1) && (ready_seen === 1'b1)) begin
      transfers.push_back('{edge_number: core_cycle, emit: flit_emit, data: flit_result, last: in_last,
                            slot: in_slot, parity: in_parity, group: in_group});
      last_transfer_edge = core_cycle;
    end
  end

  // ==========================================================================
  // Egress monitor
  // ==========================================================================
  // Each transferred flit moves out_slot, out_parity, out_group and out_last
  // eleven edges later, dropped or not, and only an emitting flit raises
  // out_valid.
  always @(negedge core_clk) begin
    transfer_t due;
    logic      found;

    if (checking_outputs) begin
      found = 1'b0;
      if ((transfers.size() > 0) && (transfers[0].edge_number + LATENCY == core_cycle)) begin
        due   = transfers.pop_front();
        found = 1'b1;
      end
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        report_miss($sformatf("out_valid is %b at edge %0d", out_valid, core_cycle));
      end else if (!found) begin
        if (out_valid === 1'b1) begin
          report_miss($sformatf("result flit of slot %0d at edge %0d, where no flit is due", out_slot, core_cycle));
        end
      end else begin
        if ((out_slot !== due.slot) || (out_parity !== due.parity) || (out_group !== due.group) ||
            (out_last !== due.last)) begin
          report_miss($sformatf("flit of slot %0d parity %0d group %0d last %0d left slot %0d parity %b group %0d last %b",
                                due.slot, due.parity, due.group, due.last, out_slot, out_parity, out_group,
                                out_last));
        end
        if (!due.emit) begin
          dropped_flits++;
          if (out_valid !== 1'b0) begin
            report_miss($sformatf("result flit for a flit of slot %0d that emits nothing, at edge %0d", due.slot,
                                  core_cycle));
          end
        end else begin
          result_flits++;
          if (out_valid !== 1'b1) begin
            report_miss($sformatf("no result flit for slot %0d at edge %0d", due.slot, core_cycle));
          end else if (out_data !== due.data) begin
            report_miss($sformatf("result of slot %0d lane 0 to 3 reads %h, expected %h", due.slot,
                                  out_data[63:0], due.data[63:0]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Flit driver
  // ==========================================================================
  task automatic idle_inputs();
    in_valid  = 1'b0;
    in_data   = '0;
    in_last   = 1'b0;
    in_slot   = '0;
    in_parity = 1'b0;
    in_rank   = 4'd0;
    in_group  = 4'd0;
  endtask

  // Flit k carries the rank's value times 2**k, and the result flit of an
  // emitting packet must carry result times 2**k.
  task automatic send_packet(input int slot, input int parity, input int rank, input int group, input int length,
                             input logic emit, input int result);
    @(negedge core_clk);
    for (int index = 0; index < length; index++) begin
      in_valid    = 1'b1;
      in_data     = flit_of(rank_value(rank), index);
      in_last     = index == length - 1;
      in_slot     = SLOT_BITS'(slot);
      in_parity   = parity[0];
      in_rank     = 4'(rank);
      in_group    = 4'(group);
      flit_emit   = emit;
      flit_result = flit_of(result, index);
      while (in_ready !== 1'b1) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
    end
    idle_inputs();
  endtask

  task automatic wait_quiet();
    do begin
      @(negedge core_clk);
    end while ((core_cycle - last_transfer_edge <= QUIET_EDGES) || (transfers.size() != 0));
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================
  // The master sits right after the design's node, so answers arrive with
  // hop count 0. An access answered busy or core in reset is sent again.
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] value);
    logic       answered;
    logic [1:0] status;

    value = '0;
    for (int tries = 0; tries < RETRY_LIMIT; tries++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = {write ? RING_OP_WRITE : RING_OP_READ, 4'd0, RING_STATUS_DONE, address, data};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = '0;
      answered      = 1'b0;
      for (int waited = 0; (waited < RESPONSE_WAIT) && !answered; waited++) begin
        if ((ring_out_valid === 1'b1) && (ring_out_data[31:30] == RING_OP_RESPONSE)) begin
          answered = 1'b1;
        end else begin
          @(negedge ring_clk);
        end
      end
      if (!answered) begin
        report_miss($sformatf("no answer to the access of register %h", address));
        return;
      end
      if ((ring_out_data[29:26] != 4'd0) || (ring_out_data[23:16] != address)) begin
        report_miss($sformatf("answer %h does not match the access of register %h", ring_out_data, address));
        return;
      end
      status = ring_out_data[25:24];
      if (status == RING_STATUS_DONE) begin
        value = ring_out_data[15:0];
        return;
      end
      if ((status != RING_STATUS_BUSY) && (status != RING_STATUS_IN_RESET)) begin
        report_miss($sformatf("answer %h with status %b", ring_out_data, status));
        return;
      end
    end
    report_miss($sformatf("access of register %h not done after %0d tries", address, RETRY_LIMIT));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;

    ring_access(1'b1, address, data, value);
  endtask

  task automatic check_register(input string what, input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;

    ring_access(1'b0, address, 16'h0000, value);
    if (value !== expected) begin
      report_miss($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // ==========================================================================
  // State checks
  // ==========================================================================
  task automatic check_slot(input string what, input int slot, input logic [1:0] closed, input logic [15:0] bitmap_0,
                            input logic [15:0] bitmap_1);
    check_register($sformatf("%s, closed flags of slot %0d", what, slot), ADDRESS_CLOSED + 8'(slot), {14'd0, closed});
    check_register($sformatf("%s, bitmap of copy 0 of slot %0d", what, slot), ADDRESS_BITMAP + 8'(slot), bitmap_0);
    check_register($sformatf("%s, bitmap of copy 1 of slot %0d", what, slot), ADDRESS_BITMAP + 8'd64 + 8'(slot),
                   bitmap_1);
  endtask

  task automatic check_counters(input string what);
    logic [15:0] value;

    for (int counter = 0; counter < COUNTERS; counter++) begin
      ring_access(1'b0, ADDRESS_COUNTERS + 8'(counter), 16'h0000, value);
      if (value !== counter_expected[counter]) begin
        report_miss($sformatf("%s: %s read %0d, expected %0d", what, COUNTER_NAMES[counter], value,
                              counter_expected[counter]));
      end
    end
  endtask

  // Aliases of a slot beyond NUM_SLOTS
  function automatic int alias_high(input int slot);
    return slot - SLOT_SPAN / 2;
  endfunction

  function automatic int alias_low(input int slot);
    return slot % NUM_SLOTS;
  endfunction

  // Expected state of the aliases
  logic [1:0]  alias_closed   [CASES];
  logic [15:0] alias_bitmap_0 [CASES];
  logic [15:0] alias_bitmap_1 [CASES];

  task automatic check_aliases(input string what, input int number);
    check_slot(what, alias_high(CASE_SLOT[number]), alias_closed[number], alias_bitmap_0[number],
               alias_bitmap_1[number]);
    check_slot(what, alias_low(CASE_SLOT[number]), alias_closed[number], alias_bitmap_0[number],
               alias_bitmap_1[number]);
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================
  // Both aliases of every case get the same contributions
  task automatic send_to_aliases(input int number, input int parity, input int rank, input int group,
                                 input int length, input logic emit, input int result);
    send_packet(alias_high(CASE_SLOT[number]), parity, rank, group, length, emit, result);
    send_packet(alias_low(CASE_SLOT[number]), parity, rank, group, length, emit, result);
  endtask

  task automatic set_up_aliases();
    // Same rank's bit for case 0
    send_to_aliases(0, 0, 0, GROUP, 4, 1'b0, 0);
    alias_closed[0]   = 2'b00;
    alias_bitmap_0[0] = 16'h0001;
    alias_bitmap_1[0] = 16'h0000;

    // Copy 0 closed by a group of one for case 1
    send_to_aliases(1, 0, SINGLE_RANK, SINGLE_GROUP, 2, 1'b1, rank_value(SINGLE_RANK));
    alias_closed[1]   = 2'b01;
    alias_bitmap_0[1] = 16'(1 << SINGLE_RANK);
    alias_bitmap_1[1] = 16'h0000;

    // Ranks 0 and 1 on copy 1 for case 2, so rank 2 would complete the round
    send_to_aliases(2, 1, 0, GROUP, 4, 1'b0, 0);
    send_to_aliases(2, 1, 1, GROUP, 4, 1'b0, 0);
    alias_closed[2]   = 2'b00;
    alias_bitmap_0[2] = 16'h0000;
    alias_bitmap_1[2] = 16'h0003;

    // Rank 1 on copy 0 for cases 3 and 4
    send_to_aliases(3, 0, 1, GROUP, 3, 1'b0, 0);
    for (int number = 3; number < CASES; number++) begin
      alias_closed[number]   = 2'b00;
      alias_bitmap_0[number] = 16'h0002;
      alias_bitmap_1[number] = 16'h0000;
    end
    wait_quiet();
  endtask

  task automatic head_beyond(input int number);
    string what;

    what = $sformatf("head at slot %0d (parity %0d, rank %0d, group %0d)", CASE_SLOT[number], CASE_PARITY[number],
                     CASE_RANK[number], CASE_GROUP[number]);
    send_packet(CASE_SLOT[number], CASE_PARITY[number], CASE_RANK[number], CASE_GROUP[number], CASE_LENGTH[number],
                1'b0, 0);
    wait_quiet();
    counter_expected[COUNTER_RANGE]++;
    check_counters(what);
    check_aliases(what, number);
    check_slot(what, CASE_SLOT[number], 2'b00, 16'h0000, 16'h0000);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    miss_count         = 0;
    core_cycle         = 0;
    last_transfer_edge = 0;
    checking_outputs   = 1'b0;
    result_flits       = 0;
    dropped_flits      = 0;
    ready_seen         = 1'b0;
    flit_emit          = 1'b0;
    flit_result        = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      counter_expected[counter] = '0;
    end
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
    idle_inputs();

    // The bench needs slots beyond NUM_SLOTS that in_slot can carry
    if ((NUM_SLOTS + 4 > SLOT_SPAN) || (NUM_SLOTS < SLOT_SPAN / 2)) begin
      report_miss($sformatf("no room for the cases beyond %0d slots in a %0d-bit in_slot", NUM_SLOTS, SLOT_BITS));
      $display("BENCH FAIL: %0d misses", miss_count);
      $error("agg_range bench failed");
      $finish;
    end

    // Resets released off the edges of both clocks
    #(8.0 * RING_PERIOD_NS);
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    #(1.37);
    ring_rst_n = 1'b1;
    do begin
      @(negedge core_clk);
    end while (in_ready !== 1'b1);
    checking_outputs = 1'b1;
    repeat (6) @(negedge ring_clk);

    // Groups
    write_register(ADDRESS_MASKS + 8'(GROUP), GROUP_MASK);
    write_register(ADDRESS_MASKS + 8'(SINGLE_GROUP), 16'(1 << SINGLE_RANK));
    check_counters("after reset");

    // Aliased slots
    set_up_aliases();
    for (int number = 0; number < CASES - 1; number++) begin
      check_aliases("before the heads", number);
    end
    check_counters("before the heads");

    // Heads beyond NUM_SLOTS
    for (int number = 0; number < CASES; number++) begin
      head_beyond(number);
    end

    // Slot clears beyond NUM_SLOTS
    write_register(ADDRESS_SLOT_CLEAR, 16'(NUM_SLOTS));
    write_register(ADDRESS_SLOT_CLEAR, 16'(NUM_SLOTS + 2));
    write_register(ADDRESS_SLOT_CLEAR, 16'(SLOT_SPAN - 1));
    for (int number = 0; number < CASES - 1; number++) begin
      check_aliases("after slot clears beyond NUM_SLOTS", number);
    end

    // The last slot takes its heads
    send_packet(NUM_SLOTS - 1, 1, SINGLE_RANK, SINGLE_GROUP, 3, 1'b1, rank_value(SINGLE_RANK));
    send_packet(NUM_SLOTS - 1, 0, 0, GROUP, 4, 1'b0, 0);
    wait_quiet();
    check_slot("heads at the last slot", NUM_SLOTS - 1, 2'b10, 16'h0001, 16'(1 << SINGLE_RANK));

    // Rounds of the aliases complete with their own sums
    send_to_aliases(0, 0, 1, GROUP, 4, 1'b0, 0);
    send_to_aliases(0, 0, 2, GROUP, 4, 1'b1, 6);
    send_to_aliases(2, 1, 2, GROUP, 4, 1'b1, 6);
    send_to_aliases(3, 0, 0, GROUP, 3, 1'b0, 0);
    send_to_aliases(3, 0, 2, GROUP, 3, 1'b1, 6);
    wait_quiet();
    alias_closed[0]   = 2'b01;
    alias_bitmap_0[0] = GROUP_MASK;
    alias_closed[2]   = 2'b10;
    alias_bitmap_1[2] = GROUP_MASK;
    alias_closed[3]   = 2'b01;
    alias_bitmap_0[3] = GROUP_MASK;
    for (int number = 0; number < CASES - 1; number++) begin
      check_aliases("rounds completed", number);
    end

    // Every slot beyond NUM_SLOTS reads 0, and only the range counter moved
    for (int slot = NUM_SLOTS; slot < SLOT_SPAN; slot++) begin
      check_slot("at the end", slot, 2'b00, 16'h0000, 16'h0000);
    end
    check_counters("at the end");

    wait_quiet();
    if (result_flits != RESULT_FLITS) begin
      report_miss($sformatf("%0d result flits checked, expected %0d", result_flits, RESULT_FLITS));
    end
    $display("run range: %0d slots, %0d heads beyond them, %0d result flits, %0d flits without a result",
             NUM_SLOTS, CASES, result_flits, dropped_flits);
    if (miss_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d misses", miss_count);
      $error("agg_range bench failed");
    end
    $finish;
  end

endmodule
