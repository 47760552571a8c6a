// ============================================================================
// agg_ring_series_tb.sv : two engines in series on the ring
// ============================================================================
`timescale 1ns / 1ps

module agg_ring_series_tb;

  import agg_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  ENGINES          = 2;
  localparam int  GROUPS           = 16;
  localparam real RING_PERIOD_NS   = 4.0;
  localparam real RING_PHASE_NS    = 0.537;
  localparam real FRAME_HOLD_NS    = 0.5;
  localparam int  ARRIVAL_TIMEOUT  = 40;
  localparam int  READY_TIMEOUT    = 200;
  localparam int  SETTLE_EDGES     = 8;
  localparam int  QUIET_EDGES      = 6;
  localparam int  WATCHDOG_EDGES   = 5000;
  localparam int  PRINT_LIMIT      = 20;

  // Idle slots carry a write for engine 0, which must be ignored because
  // ring_in_valid is low
  localparam logic [31:0] IDLE_DATA = {RING_OP_WRITE, 4'd0, RING_STATUS_DONE, 8'h06, 16'hDEAD};

  // ==========================================================================
  // Engines
  // ==========================================================================
  // The master drives link 0 and reads link ENGINES
  logic               core_clk;
  logic               ring_clk;
  logic               ring_rst_n;
  logic [ENGINES-1:0] core_rst_n;
  wire  [ENGINES-1:0] in_ready;
  logic               master_valid;
  logic [31:0]        master_data;
  wire  [ENGINES:0]   ring_valid;
  wire  [31:0]        ring_data [ENGINES+1];

  assign ring_valid[0] = master_valid;
  assign ring_data[0]  = master_data;

  for (genvar node = 0; node < ENGINES; node++) begin : engine
    logic                 out_valid;
    logic [FLIT_BITS-1:0] out_data;
    logic                 out_last;
    logic [SLOT_BITS-1:0] out_slot;
    logic                 out_parity;
    logic [3:0]           out_group;
    logic [8:0]           scan_out;

    agg_engine dut (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n[node]),
      .in_valid       (1'b0),
      .in_ready       (in_ready[node]),
      .in_data        ({FLIT_BITS{1'b0}}),
      .in_last        (1'b0),
      .in_slot        ({SLOT_BITS{1'b0}}),
      .in_parity      (1'b0),
      .in_rank        (4'd0),
      .in_group       (4'd0),
      .out_valid      (out_valid),
      .out_data       (out_data),
      .out_last       (out_last),
      .out_slot       (out_slot),
      .out_parity     (out_parity),
      .out_group      (out_group),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_in_valid  (ring_valid[node]),
      .ring_in_data   (ring_data[node]),
      .ring_out_valid (ring_valid[node+1]),
      .ring_out_data  (ring_data[node+1]),
      .scan_en        (1'b0),
      .scan_in        (9'd0),
      .scan_out       (scan_out)
    );
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real   period_ns;
  string test_name;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The phase keeps every ring edge off the core edges
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Misses and watchdog
  // ==========================================================================
  int miss_count;
  int ring_edge;
  int answer_count [ENGINES];

  initial begin
    miss_count   = 0;
    ring_edge    = 0;
    answer_count = '{default: 0};
  end

  function automatic void report_miss(input string message);
    miss_count++;
    if (miss_count <= PRINT_LIMIT) begin
      $display("MISS at %0.3f ns: %s", $realtime, message);
    end else if (miss_count == PRINT_LIMIT + 1) begin
      $display("MISS: further misses are counted only");
    end
  endfunction

  task automatic finish_run();
    $display("series: %0d answers of engine 0 and %0d of engine 1 placed by hop count", answer_count[0],
             answer_count[1]);
    if (miss_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("agg_ring_series bench failed");
      $display("BENCH FAIL: %0d misses", miss_count);
    end
    $finish;
  endtask

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_edge > WATCHDOG_EDGES) begin
      report_miss($sformatf("watchdog: run still going after %0d ring cycles", WATCHDOG_EDGES));
      finish_run();
    end
  end

  // ==========================================================================
  // Reference registers
  // ==========================================================================
  logic [15:0] masks [ENGINES][GROUPS];

  function automatic void clear_masks(input int node);
    for (int group = 0; group < GROUPS; group++) begin
      masks[node][group] = 16'h0000;
    end
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  function automatic logic [31:0] frame_of(input logic [1:0] op, input logic [3:0] hop, input logic [1:0] status,
                                           input logic [7:0] address, input logic [15:0] data);
    return {op, hop, status, address, data};
  endfunction

  // A response of node n passes ENGINES - 1 - n later nodes
  function automatic logic [3:0] arrival_hop(input int node);
    return 4'(node - (ENGINES - 1));
  endfunction

  function automatic int answering_node(input logic [3:0] hop);
    logic [3:0] node;

    node = hop + 4'(ENGINES - 1);
    return int'(node);
  endfunction

  function automatic logic [31:0] response_of(input int node, input logic [1:0] status, input logic [7:0] address,
                                               input logic [15:0] data);
    return frame_of(RING_OP_RESPONSE, arrival_hop(node), status, address, data);
  endfunction

  // ==========================================================================
  // Master
  // ==========================================================================
  logic        arrivals_on;
  logic [31:0] arrivals [$];

  initial begin
    arrivals_on  = 1'b0;
    master_valid = 1'b0;
    master_data  = IDLE_DATA;
  end

  always @(negedge ring_clk) begin
    if (arrivals_on) begin
      if ((ring_valid[ENGINES] !== 1'b0) && (ring_valid[ENGINES] !== 1'b1)) begin
        report_miss("ring_out_valid of the last engine unknown");
      end else if (ring_valid[ENGINES]) begin
        arrivals.push_back(ring_data[ENGINES]);
      end
    end
  end

  // Frames on consecutive ring cycles, changed off the edges
  task automatic send_frames(input logic [31:0] frames [$]);
    foreach (frames[index]) begin
      master_valid = 1'b1;
      master_data  = frames[index];
      @(posedge ring_clk);
      #(FRAME_HOLD_NS);
    end
    master_valid = 1'b0;
    master_data  = IDLE_DATA;
  endtask

  task automatic send_frame(input logic [31:0] frame);
    send_frames('{frame});
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic next_arrival(input string what, output logic [31:0] frame);
    int waited;

    waited = 0;
    while ((arrivals.size() == 0) && (waited < ARRIVAL_TIMEOUT)) begin
      @(negedge ring_clk);
      waited++;
    end
    if (arrivals.size() == 0) begin
      report_miss($sformatf("%s: nothing reached the master", what));
      frame = '0;
    end else begin
      frame = arrivals.pop_front();
    end
  endtask

  task automatic expect_arrival(input string what, input logic [31:0] expected);
    logic [31:0] frame;

    next_arrival(what, frame);
    if (frame !== expected) begin
      report_miss($sformatf("%s arrived as %h, expected %h", what, frame, expected));
    end else if (frame[31:30] == RING_OP_RESPONSE) begin
      answer_count[answering_node(frame[29:26])]++;
    end
  endtask

  task automatic expect_quiet(input string what);
    wait_edges(QUIET_EDGES);
    if (arrivals.size() != 0) begin
      report_miss($sformatf("%s: frame %h and %0d more at the master", what, arrivals[0], arrivals.size() - 1));
      arrivals.delete();
    end
  endtask

  // One access, answered done, then a wait so that the node sees the
  // acknowledge low before the next access
  task automatic access(input int node, input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                        input logic [15:0] read_data);
    send_frame(frame_of(op, 4'(node), RING_STATUS_DONE, address, data));
    expect_arrival($sformatf("answer of engine %0d for %h", node, address),
                   response_of(node, RING_STATUS_DONE, address, read_data));
    wait_edges(4);
  endtask

  task automatic write_mask(input int node, input int group, input logic [15:0] value);
    access(node, RING_OP_WRITE, 8'(group), value, 16'h0000);
    masks[node][group] = value;
  endtask

  task automatic check_mask(input int node, input int group);
    access(node, RING_OP_READ, 8'(group), 16'h0000, masks[node][group]);
  endtask

  // Two answers for one address in either order, each placed by its hop count
  task automatic expect_pair(input logic [7:0] address, input logic [1:0] status_0, input logic [1:0] status_1);
    logic [31:0] frame;
    logic [31:0] expected;
    logic        seen [ENGINES];
    int          node;

    seen = '{default: 1'b0};
    for (int index = 0; index < ENGINES; index++) begin
      next_arrival($sformatf("answer %0d for %h", index, address), frame);
      node     = answering_node(frame[29:26]);
      expected = response_of(node, (node == 0) ? status_0 : status_1, address, 16'h0000);
      if ((frame[31:30] != RING_OP_RESPONSE) || (node >= ENGINES)) begin
        report_miss($sformatf("frame %h for address %h is no answer of engine 0 or 1", frame, address));
      end else if (seen[node]) begin
        report_miss($sformatf("engine %0d answered twice for address %h, the second time %h", node, address, frame));
      end else if (frame !== expected) begin
        report_miss($sformatf("engine %0d answered %h for address %h, expected %h", node, frame, address, expected));
      end else begin
        seen[node] = 1'b1;
        answer_count[node]++;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Off the edges of both clocks
  task automatic between_edges();
    @(posedge core_clk);
    #(period_ns * 0.3);
  endtask

  task automatic wait_ready(input int node);
    int waited;

    waited = 0;
    while ((in_ready[node] !== 1'b1) && (waited < READY_TIMEOUT)) begin
      @(negedge core_clk);
      waited++;
    end
    if (in_ready[node] !== 1'b1) begin
      report_miss($sformatf("engine %0d did not leave its core reset", node));
    end
  endtask

  // The node sees the release at the third or fourth ring edge after
  // in_ready rises
  task automatic core_reset(input int node, input logic level);
    between_edges();
    core_rst_n[node] = level;
    if (level) begin
      wait_ready(node);
    end else begin
      clear_masks(node);
    end
    wait_edges(SETTLE_EDGES);
  endtask

  task automatic check_masks(input int node, input int groups [$]);
    foreach (groups[index]) begin
      check_mask(node, groups[index]);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic run_series();
    // Both engines from reset of both domains
    between_edges();
    core_rst_n = '1;
    #(1.37);
    ring_rst_n = 1'b1;
    for (int node = 0; node < ENGINES; node++) begin
      wait_ready(node);
      clear_masks(node);
    end
    wait_edges(SETTLE_EDGES);
    arrivals_on = 1'b1;
    expect_quiet("idle after reset");

    // Each engine takes only the writes sent to it, in both orders
    write_mask(0, 6, 16'h0A51);
    write_mask(1, 6, 16'h5A0C);
    write_mask(1, 7, 16'h3C00);
    write_mask(0, 7, 16'h00C3);

    // A write with hop count 2 passes both engines and returns
    send_frame(frame_of(RING_OP_WRITE, 4'd2, RING_STATUS_DONE, 8'h06, 16'hFFFF));
    expect_arrival("write that no engine takes", frame_of(RING_OP_WRITE, 4'd0, RING_STATUS_DONE, 8'h06, 16'hFFFF));
    expect_quiet("after the write that no engine takes");

    // Read back through both engines
    check_masks(0, '{6, 7});
    check_masks(1, '{6, 7});
    expect_quiet("after the read back");

    // Engine 0 in core reset answers in the slot of the access, engine 1
    // takes the next slot and answers done later
    core_reset(0, 1'b0);
    send_frames('{frame_of(RING_OP_WRITE, 4'd0, RING_STATUS_DONE, 8'h09, 16'h1111),
                  frame_of(RING_OP_WRITE, 4'd1, RING_STATUS_DONE, 8'h09, 16'h2222)});
    expect_pair(8'h09, RING_STATUS_IN_RESET, RING_STATUS_DONE);
    masks[1][9] = 16'h2222;
    expect_quiet("after the pair with engine 0 in reset");
    core_reset(0, 1'b1);

    // Engine 0 cleared, engine 1 unchanged
    check_masks(0, '{6, 7, 9});
    check_masks(1, '{6, 7, 9});
    write_mask(0, 6, 16'h0A51);

    // Engine 1 in core reset answers at once, engine 0's done answer follows
    core_reset(1, 1'b0);
    send_frames('{frame_of(RING_OP_WRITE, 4'd0, RING_STATUS_DONE, 8'h0A, 16'h4444),
                  frame_of(RING_OP_WRITE, 4'd1, RING_STATUS_DONE, 8'h0A, 16'h5555)});
    expect_pair(8'h0A, RING_STATUS_DONE, RING_STATUS_IN_RESET);
    masks[0][10] = 16'h4444;
    expect_quiet("after the pair with engine 1 in reset");
    core_reset(1, 1'b1);

    // Engine 1 cleared, engine 0 unchanged
    check_masks(0, '{6, 7, 9, 10});
    check_masks(1, '{6, 7, 9, 10});
    expect_quiet("at the end");
  endtask

  initial begin
    core_rst_n = '0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    #(8.0 * RING_PERIOD_NS);
    if (test_name == "series") begin
      run_series();
    end else begin
      report_miss($sformatf("unknown run \"%s\"", test_name));
    end
    finish_run();
  end

endmodule
