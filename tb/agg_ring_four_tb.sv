// ============================================================================
// agg_ring_four_tb.sv : ring master and four engines in series
// ============================================================================
`timescale 1ns / 1ps

module agg_ring_four_tb;

  import agg_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  ENGINES         = 4;
  localparam int  GROUPS          = 16;
  localparam int  COUNTERS        = 5;
  localparam real RING_PERIOD_NS  = 4.0;
  localparam real FRAME_HOLD_NS   = 0.5;
  localparam real PUSH_DELAY_NS   = 0.1;
  localparam real RESET_DELAY_NS  = 1.0;
  localparam int  RELEASE_WAIT    = 4;
  localparam int  ANSWER_TIMEOUT  = 80;
  localparam int  RETRY_LIMIT     = 40;
  localparam int  READY_TIMEOUT   = 200;
  localparam int  READY_EARLIEST  = 18;
  localparam int  DRAIN_TIMEOUT   = 400;
  localparam int  SETTLE_EDGES    = 8;
  localparam int  QUIET_EDGES     = 6;
  localparam int  SWEEP_LAST      = 7;
  localparam int  DONE_EARLIEST   = 5;
  localparam int  DONE_LATEST     = 7;
  localparam int  WATCHDOG_EDGES  = 60000;
  localparam int  PRINT_LIMIT     = 40;

  localparam logic [1:0] OP_NONE       = 2'b00;
  localparam logic [1:0] STATUS_UNUSED = 2'b11;
  localparam logic [7:0] STREAM_MASK   = 8'h0F;
  localparam logic [7:0] NOT_MEMBER    = 8'h1A;
  localparam logic [7:0] COUNTER_BASE  = 8'h18;
  localparam logic [7:0] REVISION_ADDR = 8'h1F;
  localparam logic [7:0] CLEARING_BASE = 8'h20;

  // Release 1.2
  localparam logic [15:0] REVISION = 16'h0102;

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

  logic               stream_run  [ENGINES];
  logic               stream_emit [ENGINES];
  wire                stream_idle    [ENGINES];
  wire  [31:0]        stream_misses  [ENGINES];
  wire  [31:0]        stream_flits   [ENGINES];
  wire  [31:0]        stream_results [ENGINES];

  assign ring_valid[0] = master_valid;
  assign ring_data[0]  = master_data;

  for (genvar node = 0; node < ENGINES; node++) begin : engine
    logic                 in_valid;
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
    logic [8:0]           scan_out;

    agg_engine dut (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n[node]),
      .in_valid       (in_valid),
      .in_ready       (in_ready[node]),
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
      .ring_in_valid  (ring_valid[node]),
      .ring_in_data   (ring_data[node]),
      .ring_out_valid (ring_valid[node+1]),
      .ring_out_data  (ring_data[node+1]),
      .scan_en        (1'b0),
      .scan_in        (9'd0),
      .scan_out       (scan_out)
    );

    agg_ring_four_stream #(
      .ENGINE (node),
      .SEED   (32'h3C6E_F372 + 32'(node) * 32'h9E37_79B9)
    ) stream (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n[node]),
      .run          (stream_run[node]),
      .emit         (stream_emit[node]),
      .idle         (stream_idle[node]),
      .miss_count   (stream_misses[node]),
      .flit_count   (stream_flits[node]),
      .result_count (stream_results[node]),
      .in_valid     (in_valid),
      .in_ready     (in_ready[node]),
      .in_data      (in_data),
      .in_last      (in_last),
      .in_slot      (in_slot),
      .in_parity    (in_parity),
      .in_rank      (in_rank),
      .in_group     (in_group),
      .out_valid    (out_valid),
      .out_data     (out_data),
      .out_last     (out_last),
      .out_slot     (out_slot),
      .out_parity   (out_parity),
      .out_group    (out_group)
    );
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real   period_ns;
  int    ring_phase_ps;
  string test_name;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The phase of the first edge is a plusarg, and must keep every ring edge
  // off the core edges
  initial begin
    if (!$value$plusargs("ring_phase_ps=%d", ring_phase_ps)) begin
      ring_phase_ps = 537;
    end
    ring_clk = 1'b0;
    #(real'(ring_phase_ps) / 1000.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Misses and phases
  // ==========================================================================
  string  phase_name;
  int     miss_count;
  int     phase_misses;
  longint ring_edge;
  int     answer_count [ENGINES];
  int     busy_count;
  int     in_reset_count;
  int     reissue_count;
  longint done_latency_low;
  longint done_latency_high;
  int     slot_checks;

  initial begin
    phase_name        = "start";
    miss_count        = 0;
    phase_misses      = 0;
    ring_edge         = 0;
    answer_count      = '{default: 0};
    busy_count        = 0;
    in_reset_count    = 0;
    reissue_count     = 0;
    done_latency_low  = 1000;
    done_latency_high = 0;
    slot_checks       = 0;
  end

  function automatic void report_miss(input string message);
    miss_count++;
    if (miss_count <= PRINT_LIMIT) begin
      $display("MISS at %0.3f ns: %s: %s", $realtime, phase_name, message);
    end else if (miss_count == PRINT_LIMIT + 1) begin
      $display("MISS: further misses are counted only");
    end
  endfunction

  function automatic int all_misses();
    int total;

    total = miss_count;
    for (int node = 0; node < ENGINES; node++) begin
      total += int'(stream_misses[node]);
    end
    return total;
  endfunction

  task automatic begin_phase(input string name);
    phase_name   = name;
    phase_misses = all_misses();
    $display("%s: start at %0.3f ns", name, $realtime);
  endtask

  task automatic end_phase();
    int misses;

    misses = all_misses() - phase_misses;
    $display("%s: %s, %0d misses", phase_name, (misses == 0) ? "pass" : "FAIL", misses);
  endtask

  task automatic finish_run();
    $display("ring4: answers placed by hop count %0d %0d %0d %0d, %0d busy, %0d core in reset, %0d reissued",
             answer_count[0], answer_count[1], answer_count[2], answer_count[3], busy_count, in_reset_count,
             reissue_count);
    $display("ring4: lone done answers left %0d to %0d ring cycles after the access, %0d refusals in their slots",
             done_latency_low, done_latency_high, slot_checks);
    for (int node = 0; node < ENGINES; node++) begin
      $display("ring4: engine %0d took %0d flits and gave %0d results", node, stream_flits[node],
               stream_results[node]);
    end
    if (all_misses() == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("agg_ring_four bench failed");
      $display("BENCH FAIL: %0d misses", all_misses());
    end
    $finish;
  endtask

  // ==========================================================================
  // Reference registers
  // ==========================================================================
  logic [15:0] masks [ENGINES][GROUPS];
  logic [15:0] counters [ENGINES][COUNTERS];

  function automatic void clear_registers(input int node);
    for (int group = 0; group < GROUPS; group++) begin
      masks[node][group] = 16'h0000;
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      counters[node][counter] = 16'h0000;
    end
  endfunction

  // Only masks, both counter views, the revision and unused addresses are read
  function automatic logic [15:0] register_value(input int node, input logic [7:0] address);
    if (address < 8'(GROUPS)) begin
      return masks[node][address[3:0]];
    end else if ((address >= COUNTER_BASE) && (address < COUNTER_BASE + 8'(COUNTERS))) begin
      return counters[node][address - COUNTER_BASE];
    end else if (address == REVISION_ADDR) begin
      return REVISION;
    end else if ((address >= CLEARING_BASE) && (address < CLEARING_BASE + 8'(COUNTERS))) begin
      return counters[node][address - CLEARING_BASE];
    end
    return 16'h0000;
  endfunction

  // A done read of the read-and-clear view clears that engine's counter
  function automatic void register_read_done(input int node, input logic [7:0] address);
    if ((address >= CLEARING_BASE) && (address < CLEARING_BASE + 8'(COUNTERS))) begin
      counters[node][address - CLEARING_BASE] = 16'h0000;
    end
  endfunction

  function automatic void register_write(input int node, input logic [7:0] address, input logic [15:0] data);
    if (address < 8'(GROUPS)) begin
      masks[node][address[3:0]] = data;
    end else if ((address >= COUNTER_BASE) && (address < COUNTER_BASE + 8'(COUNTERS))) begin
      counters[node][address - COUNTER_BASE] = 16'h0000;
    end
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  function automatic logic [31:0] frame_of(input logic [1:0] op, input logic [3:0] hop, input logic [1:0] status,
                                           input logic [7:0] address, input logic [15:0] data);
    return {op, hop, status, address, data};
  endfunction

  // A response of engine n passes ENGINES - 1 - n later nodes
  function automatic logic [3:0] arrival_hop(input int node);
    return 4'(node - (ENGINES - 1));
  endfunction

  function automatic int answering_node(input logic [3:0] hop);
    logic [3:0] node;

    node = hop + 4'(ENGINES - 1);
    return int'(node);
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      RING_STATUS_DONE:     return "done";
      RING_STATUS_BUSY:     return "busy";
      RING_STATUS_IN_RESET: return "core in reset";
      default:              return "status 11";
    endcase
  endfunction

  // ==========================================================================
  // Master
  // ==========================================================================
  logic        arrivals_on;
  logic        early_send;
  logic [31:0] outbox [$];
  longint      sent_edges [$];
  logic [63:0] arrivals [$];
  longint      arrival_edge;
  logic [31:0] noise;
  int          release_edges;
  longint      release_base;
  int          ring_reset_count;

  initial begin
    arrivals_on      = 1'b0;
    early_send       = 1'b0;
    noise            = 32'h2545_F491;
    release_edges    = 0;
    release_base     = 0;
    ring_reset_count = 0;
    master_valid     = 1'b0;
    master_data      = idle_frame();
  end

  // Idle slots carry a write for engine 0, which must be ignored because
  // ring_in_valid is low
  function automatic logic [31:0] idle_frame();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return {RING_OP_WRITE, 4'd0, noise[25:0]};
  endfunction

  // Edge 1 is the first ring edge after the release. One process counts
  // both, so that every simulator orders them alike.
  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_edge > WATCHDOG_EDGES) begin
      report_miss($sformatf("watchdog: run still going after %0d ring cycles", WATCHDOG_EDGES));
      finish_run();
    end
    if (ring_rst_n !== 1'b1) begin
      release_edges = 0;
      release_base  = ring_edge;
    end else begin
      release_edges++;
    end
  end

  // The master is reset with the ring and sends nothing for RELEASE_WAIT
  // ring cycles after the release, unless a sweep asks for early frames
  function automatic logic may_send();
    return early_send || ((ring_rst_n === 1'b1) && (release_edges >= RELEASE_WAIT));
  endfunction

  // Frames change between edges, and queued frames go out back to back
  initial begin
    forever begin
      @(posedge ring_clk);
      #(FRAME_HOLD_NS);
      if ((outbox.size() > 0) && may_send()) begin
        master_valid = 1'b1;
        master_data  = outbox.pop_front();
        sent_edges.push_back(ring_edge + 1);
      end else begin
        master_valid = 1'b0;
        master_data  = idle_frame();
      end
    end
  end

  always @(negedge ring_clk) begin
    if (arrivals_on) begin
      for (int node = 1; node <= ENGINES; node++) begin
        if ((ring_rst_n === 1'b0) && (release_edges == 0) && (ring_valid[node] !== 1'b0)) begin
          report_miss($sformatf("ring_out_valid of engine %0d is %b in ring reset", node - 1, ring_valid[node]));
        end
      end
      if ((ring_valid[ENGINES] !== 1'b0) && (ring_valid[ENGINES] !== 1'b1)) begin
        report_miss("ring_out_valid of engine 3 unknown");
      end else if ((ring_valid[ENGINES] === 1'b1) && (ring_rst_n === 1'b1)) begin
        arrivals.push_back({32'(ring_edge), ring_data[ENGINES]});
      end
    end
  end

  task automatic wait_edges(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic logic [31:0] take_arrival();
    logic [63:0] entry;

    entry        = arrivals.pop_front();
    arrival_edge = longint'(entry[63:32]);
    return entry[31:0];
  endfunction

  // A refusal keeps the slot of its access, which engine 0 sampled at the
  // given edge, and every node adds one cycle
  function automatic void check_slot(input string what, input longint sampled);
    slot_checks++;
    if (arrival_edge != sampled + ENGINES - 1) begin
      report_miss($sformatf("%s: refusal reached the master at edge %0d, expected %0d in the slot of its access",
                            what, arrival_edge, sampled + ENGINES - 1));
    end
  endfunction

  task automatic next_arrival(input string what, output logic [31:0] frame, output logic found);
    int waited;

    waited = 0;
    while ((arrivals.size() == 0) && (waited < ANSWER_TIMEOUT)) begin
      @(negedge ring_clk);
      waited++;
    end
    found = arrivals.size() != 0;
    frame = '0;
    if (!found) begin
      report_miss($sformatf("%s: nothing reached the master", what));
    end else begin
      frame = take_arrival();
    end
  endtask

  task automatic expect_quiet(input string what);
    wait_edges(QUIET_EDGES);
    if (arrivals.size() != 0) begin
      report_miss($sformatf("%s: frame %h and %0d more at the master", what, arrivals[0][31:0],
                            arrivals.size() - 1));
      arrivals.delete();
    end
  endtask

  // A response of one engine for one address, any status
  function automatic logic answer_of(input string what, input logic [31:0] frame, input int node,
                                     input logic [7:0] address);
    if (frame[31:30] != RING_OP_RESPONSE) begin
      report_miss($sformatf("%s: frame %h at the master is no response", what, frame));
      return 1'b0;
    end else if (answering_node(frame[29:26]) != node) begin
      report_miss($sformatf("%s: response %h has hop count %0d, expected %0d for engine %0d", what, frame,
                            frame[29:26], arrival_hop(node), node));
      return 1'b0;
    end else if (frame[23:16] != address) begin
      report_miss($sformatf("%s: response %h carries address %h, expected %h", what, frame, frame[23:16], address));
      return 1'b0;
    end else if ((frame[25:24] != RING_STATUS_DONE) && (frame[15:0] != 16'h0000)) begin
      report_miss($sformatf("%s: %s response %h carries data", what, status_name(frame[25:24]), frame));
      return 1'b0;
    end
    answer_count[node]++;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Accesses
  // ==========================================================================
  // At most one access outstanding for each engine. A busy answer is sent
  // again at once. A ring reset ends the master's accesses, and every one
  // left unanswered is sent again once the master may send.
  logic        plan_active  [ENGINES];
  logic [1:0]  plan_op      [ENGINES];
  logic [7:0]  plan_address [ENGINES];
  logic [15:0] plan_data    [ENGINES];
  logic [1:0]  plan_expect  [ENGINES];
  logic        plan_either  [ENGINES];
  logic        plan_open    [ENGINES];
  logic [1:0]  plan_status  [ENGINES];
  logic [15:0] plan_result  [ENGINES];
  int          plan_tries   [ENGINES];
  int          plan_order   [ENGINES];

  function automatic void clear_plan();
    for (int node = 0; node < ENGINES; node++) begin
      plan_active[node] = 1'b0;
      plan_expect[node] = RING_STATUS_DONE;
      plan_either[node] = 1'b0;
      plan_order[node]  = node;
    end
  endfunction

  function automatic void plan_access(input int node, input logic [1:0] op, input logic [7:0] address,
                                      input logic [15:0] data);
    plan_active[node]  = 1'b1;
    plan_op[node]      = op;
    plan_address[node] = address;
    plan_data[node]    = (op == RING_OP_WRITE) ? data : 16'h0000;
  endfunction

  function automatic logic [31:0] plan_frame(input int node);
    return frame_of(plan_op[node], 4'(node), RING_STATUS_DONE, plan_address[node], plan_data[node]);
  endfunction

  function automatic void plan_answer(input logic [31:0] frame, input logic busy_allowed, input logic lone,
                                      inout int open);
    longint      latency;
    int          node;
    string       what;
    logic [15:0] expected;

    node = answering_node(frame[29:26]);
    if ((frame[31:30] != RING_OP_RESPONSE) || (node >= ENGINES)) begin
      report_miss($sformatf("frame %h at the master is no answer of engine 0 to 3", frame));
      return;
    end
    if (!plan_active[node] || !plan_open[node]) begin
      report_miss($sformatf("engine %0d: answer %h with no access outstanding", node, frame));
      return;
    end
    what = $sformatf("engine %0d, %s of %h", node, (plan_op[node] == RING_OP_WRITE) ? "write" : "read",
                     plan_address[node]);
    if (!answer_of(what, frame, node, plan_address[node])) begin
      return;
    end
    if (lone && (frame[25:24] != RING_STATUS_DONE) && (plan_tries[node] <= sent_edges.size())) begin
      check_slot(what, sent_edges[plan_tries[node] - 1]);
    end
    if (lone && (frame[25:24] == RING_STATUS_DONE) && (plan_tries[node] == 1) && (sent_edges.size() > 0)) begin
      latency = arrival_edge - sent_edges[0] - (ENGINES - 1);
      done_latency_low  = (latency < done_latency_low) ? latency : done_latency_low;
      done_latency_high = (latency > done_latency_high) ? latency : done_latency_high;
      if ((latency < DONE_EARLIEST) || (latency > DONE_LATEST)) begin
        report_miss($sformatf("%s: done answer left %0d ring cycles after the access was sampled", what, latency));
      end
    end
    case (frame[25:24])
      RING_STATUS_BUSY: begin
        busy_count++;
        if (!busy_allowed) begin
          report_miss($sformatf("%s: answered busy by an idle node", what));
        end
        if (plan_tries[node] >= RETRY_LIMIT) begin
          report_miss($sformatf("%s: still busy after %0d tries", what, plan_tries[node]));
          plan_open[node] = 1'b0;
          open--;
        end else begin
          outbox.push_back(plan_frame(node));
          plan_tries[node]++;
        end
        return;
      end
      RING_STATUS_IN_RESET: begin
        in_reset_count++;
        if ((plan_expect[node] != RING_STATUS_IN_RESET) && !plan_either[node]) begin
          report_miss($sformatf("%s: answered core in reset", what));
        end
      end
      RING_STATUS_DONE: begin
        if ((plan_expect[node] != RING_STATUS_DONE) && !plan_either[node]) begin
          report_miss($sformatf("%s: answered done with the core in reset", what));
        end else if (plan_op[node] == RING_OP_WRITE) begin
          if (frame[15:0] != 16'h0000) begin
            report_miss($sformatf("%s: done answer %h carries data", what, frame));
          end
          register_write(node, plan_address[node], plan_data[node]);
        end else begin
          expected = register_value(node, plan_address[node]);
          if (frame[15:0] !== expected) begin
            report_miss($sformatf("%s: read %h, expected %h", what, frame[15:0], expected));
          end
          register_read_done(node, plan_address[node]);
        end
      end
      default: begin
        report_miss($sformatf("%s: answer %h with status 11", what, frame));
      end
    endcase
    plan_status[node] = frame[25:24];
    plan_result[node] = frame[15:0];
    plan_open[node]   = 1'b0;
    open--;
  endfunction

  task automatic run_plan(input logic busy_allowed);
    logic lone;
    int   open;
    int waited;
    int resets;
    int node;

    open = 0;
    sent_edges.delete();
    for (int index = 0; index < ENGINES; index++) begin
      node = plan_order[index];
      plan_open[node]   = plan_active[node];
      plan_tries[node]  = 0;
      plan_status[node] = STATUS_UNUSED;
      if (plan_active[node]) begin
        outbox.push_back(plan_frame(node));
        plan_tries[node] = 1;
        open++;
      end
    end
    lone   = open == 1;
    waited = 0;
    resets = ring_reset_count;
    while ((open > 0) && (waited < ANSWER_TIMEOUT)) begin
      @(negedge ring_clk);
      waited++;
      while ((arrivals.size() > 0) && (open > 0)) begin
        plan_answer(take_arrival(), busy_allowed, lone, open);
      end
      if ((resets != ring_reset_count) && (open > 0)) begin
        wait (ring_rst_n === 1'b1);
        resets = ring_reset_count;
        lone   = 1'b0;
        outbox.delete();
        arrivals.delete();
        for (int index = 0; index < ENGINES; index++) begin
          node = plan_order[index];
          if (plan_open[node]) begin
            outbox.push_back(plan_frame(node));
            plan_tries[node]++;
            reissue_count++;
          end
        end
        waited = 0;
      end
    end
    for (int index = 0; index < ENGINES; index++) begin
      if (plan_open[index]) begin
        report_miss($sformatf("engine %0d: no answer for address %h after %0d ring cycles", index,
                              plan_address[index], ANSWER_TIMEOUT));
      end
    end
    expect_quiet("after the accesses");
  endtask

  // One access alone, which must be done
  task automatic single(input int node, input logic [1:0] op, input logic [7:0] address, input logic [15:0] data);
    clear_plan();
    plan_access(node, op, address, data);
    run_plan(1'b0);
  endtask

  // The same read at each engine, all outstanding at once
  task automatic read_all(input logic [7:0] address);
    clear_plan();
    for (int node = 0; node < ENGINES; node++) begin
      plan_access(node, RING_OP_READ, address, 16'h0000);
    end
    run_plan(1'b0);
  endtask

  // ==========================================================================
  // Flits and resets
  // ==========================================================================
  initial begin
    for (int node = 0; node < ENGINES; node++) begin
      stream_run[node]  = 1'b0;
      stream_emit[node] = 1'b0;
    end
  end

  longint ready_edge [ENGINES];
  logic   ready_seen [ENGINES];

  initial begin
    for (int node = 0; node < ENGINES; node++) begin
      ready_edge[node] = 0;
      ready_seen[node] = 1'b0;
    end
  end

  // Ring edges after this count lie after the rise of in_ready
  always @(in_ready) begin
    for (int node = 0; node < ENGINES; node++) begin
      if ((in_ready[node] === 1'b1) && !ready_seen[node]) begin
        ready_edge[node] = ring_edge;
      end
      ready_seen[node] = in_ready[node] === 1'b1;
    end
  end

  // Off the edges of both clocks
  task automatic between_edges();
    @(posedge core_clk);
    #(period_ns * 0.3);
  endtask

  task automatic stop_stream(input int node);
    int waited;

    stream_run[node] = 1'b0;
    waited = 0;
    while ((stream_idle[node] !== 1'b1) && (waited < DRAIN_TIMEOUT)) begin
      @(negedge core_clk);
      waited++;
    end
    if (stream_idle[node] !== 1'b1) begin
      report_miss($sformatf("flits of engine %0d did not drain", node));
    end
  endtask

  task automatic start_stream(input int node);
    stream_emit[node] = 1'b1;
    stream_run[node]  = 1'b1;
  endtask

  // One packet of the stream, which the cleared mask must drop
  task automatic dropped_packet(input int node);
    int waited;
    int flits;

    flits             = int'(stream_flits[node]);
    stream_emit[node] = 1'b0;
    stream_run[node]  = 1'b1;
    waited            = 0;
    while ((int'(stream_flits[node]) == flits) && (waited < DRAIN_TIMEOUT)) begin
      @(negedge core_clk);
      waited++;
    end
    stop_stream(node);
    counters[node][NOT_MEMBER - COUNTER_BASE]++;
  endtask

  task automatic core_reset_assert(input int node);
    between_edges();
    core_rst_n[node] = 1'b0;
    #(0.05);
    if (in_ready[node] !== 1'b0) begin
      report_miss($sformatf("in_ready of engine %0d is %b just after core_rst_n fell", node, in_ready[node]));
    end
  endtask

  // Counts core edges up to the rise of in_ready
  task automatic core_reset_release(input int node);
    int edges;

    between_edges();
    core_rst_n[node] = 1'b1;
    edges = 0;
    while ((in_ready[node] !== 1'b1) && (edges < READY_TIMEOUT)) begin
      @(posedge core_clk);
      edges++;
      #(0.05);
    end
    if (in_ready[node] !== 1'b1) begin
      report_miss($sformatf("engine %0d did not leave its core reset", node));
    end else if (edges < READY_EARLIEST) begin
      report_miss($sformatf("in_ready of engine %0d rose %0d core edges after the release", node, edges));
    end
    clear_registers(node);
  endtask

  // Asserted just after the master has read its input
  task automatic ring_reset_assert();
    @(negedge ring_clk);
    #(RESET_DELAY_NS);
    ring_rst_n = 1'b0;
    ring_reset_count++;
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(RESET_DELAY_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset_idle();
    ring_reset_assert();
    repeat (3) @(posedge ring_clk);
    ring_reset_release();
  endtask

  // ==========================================================================
  // Phase 1 : write and read back at each engine
  // ==========================================================================
  task automatic phase_hops();
    begin_phase("phase 1 hop addressing");
    for (int node = 0; node < ENGINES; node++) begin
      single(node, RING_OP_WRITE, 8'h01, 16'h1100 | 16'(node));
      single(node, RING_OP_READ, 8'h01, 16'h0000);
    end
    for (int node = 0; node < ENGINES; node++) begin
      single(node, RING_OP_WRITE, 8'h02, 16'h2A00 | 16'(8'h11 * node));
    end
    for (int node = ENGINES - 1; node >= 0; node--) begin
      single(node, RING_OP_READ, 8'h01, 16'h0000);
      single(node, RING_OP_READ, 8'h02, 16'h0000);
      single(node, RING_OP_READ, 8'h30, 16'h0000);
    end
    end_phase();
  endtask

  // ==========================================================================
  // Phase 2 : frames that no node takes
  // ==========================================================================
  task automatic expect_return(input logic [31:0] frame, input logic returns, input logic [31:0] returned);
    logic [31:0] arrived;
    logic        found;
    string       what;

    what = $sformatf("frame %h", frame);
    outbox.push_back(frame);
    if (returns) begin
      next_arrival(what, arrived, found);
      if (found && (arrived !== returned)) begin
        report_miss($sformatf("%s came back as %h, expected %h", what, arrived, returned));
      end
    end
    expect_quiet(what);
  endtask

  task automatic phase_unclaimed();
    logic [31:0] frame;

    begin_phase("phase 2 unclaimed frames");
    for (int hop = ENGINES; hop < 16; hop++) begin
      frame = frame_of((hop % 2 == 0) ? RING_OP_WRITE : RING_OP_READ, 4'(hop), RING_STATUS_DONE, 8'h01,
                       16'hF000 | 16'(hop));
      expect_return(frame, 1'b1, {frame[31:30], 4'(hop - ENGINES), frame[25:0]});
    end

    // Responses pass every node, and a frame without operation is dropped
    frame = frame_of(RING_OP_RESPONSE, 4'd2, RING_STATUS_BUSY, 8'h02, 16'h0000);
    expect_return(frame, 1'b1, {frame[31:30], 4'd14, frame[25:0]});
    frame = frame_of(OP_NONE, 4'd0, RING_STATUS_DONE, 8'h01, 16'hFFFF);
    expect_return(frame, 1'b0, '0);
    frame = frame_of(OP_NONE, 4'd3, RING_STATUS_DONE, 8'h02, 16'hFFFF);
    expect_return(frame, 1'b0, '0);

    read_all(8'h01);
    read_all(8'h02);
    end_phase();
  endtask

  // ==========================================================================
  // Phase 3 : back-to-back accesses to one engine
  // ==========================================================================
  // The second of two writes is answered busy in its own slot, ahead of the
  // first one's done answer, and is sent again at once until it is done
  task automatic back_to_back_pair(input int node);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] frame;
    logic        first_done;
    logic        second_done;
    int          second_busy;
    int          waited;
    string       what;

    what        = $sformatf("pair at engine %0d", node);
    first       = frame_of(RING_OP_WRITE, 4'(node), RING_STATUS_DONE, 8'h03, 16'h3300 | 16'(node));
    second      = frame_of(RING_OP_WRITE, 4'(node), RING_STATUS_DONE, 8'h04, 16'h4400 | 16'(node));
    first_done  = 1'b0;
    second_done = 1'b0;
    second_busy = 0;
    waited      = 0;
    sent_edges.delete();
    outbox.push_back(first);
    outbox.push_back(second);
    while (!(first_done && second_done) && (waited < ANSWER_TIMEOUT)) begin
      @(negedge ring_clk);
      waited++;
      while (arrivals.size() > 0) begin
        frame = take_arrival();
        if (frame[23:16] == 8'h03) begin
          if (!answer_of(what, frame, node, 8'h03)) begin
            continue;
          end
          if ((frame[25:24] != RING_STATUS_DONE) || first_done) begin
            report_miss($sformatf("%s: first write answered %h", what, frame));
          end else if (second_busy == 0) begin
            report_miss($sformatf("%s: first write done before the second was answered busy", what));
          end
          first_done = 1'b1;
        end else if (answer_of(what, frame, node, 8'h04)) begin
          if (frame[25:24] == RING_STATUS_BUSY) begin
            if (second_busy + 1 < sent_edges.size()) begin
              check_slot(what, sent_edges[second_busy + 1]);
            end
            second_busy++;
            busy_count++;
            if (second_busy < RETRY_LIMIT) begin
              outbox.push_back(second);
            end
          end else if (frame[25:24] == RING_STATUS_DONE) begin
            if (second_busy == 0) begin
              report_miss($sformatf("%s: second write not answered busy", what));
            end
            second_done = 1'b1;
          end else begin
            report_miss($sformatf("%s: second write answered %h", what, frame));
          end
        end
      end
    end
    if (!(first_done && second_done)) begin
      report_miss($sformatf("%s: first %0s, second %0s after %0d busy answers", what,
                            first_done ? "done" : "unanswered", second_done ? "done" : "unanswered", second_busy));
    end
    register_write(node, 8'h03, first[15:0]);
    register_write(node, 8'h04, second[15:0]);
    expect_quiet(what);
    $display("%s: second write done after %0d busy answers", what, second_busy);
  endtask

  // Writes on consecutive ring cycles: the first is done, the others busy in
  // their slots, and each busy one is then sent again until done
  task automatic back_to_back_burst(input int node, input int count);
    logic [31:0] frame;
    logic        found;
    int          busy_seen;
    int          done_seen;
    string       what;

    what = $sformatf("burst of %0d at engine %0d", count, node);
    sent_edges.delete();
    for (int index = 0; index < count; index++) begin
      outbox.push_back(frame_of(RING_OP_WRITE, 4'(node), RING_STATUS_DONE, 8'(index), 16'h5000 | 16'(index)));
    end
    busy_seen = 0;
    done_seen = 0;
    for (int index = 0; index < count; index++) begin
      next_arrival(what, frame, found);
      if (!found || !answer_of(what, frame, node, frame[23:16])) begin
        continue;
      end
      if ((frame[25:24] == RING_STATUS_DONE) && (frame[23:16] == 8'h00)) begin
        done_seen++;
        register_write(node, 8'h00, 16'h5000);
        if (busy_seen != count - 1) begin
          report_miss($sformatf("%s: done answer after %0d busy answers", what, busy_seen));
        end
      end else if ((frame[25:24] == RING_STATUS_BUSY) && (frame[23:16] == 8'(busy_seen + 1))) begin
        if (busy_seen + 1 < sent_edges.size()) begin
          check_slot(what, sent_edges[busy_seen + 1]);
        end
        busy_seen++;
        busy_count++;
      end else begin
        report_miss($sformatf("%s: answer %h out of order", what, frame));
      end
    end
    if ((done_seen != 1) || (busy_seen != count - 1)) begin
      report_miss($sformatf("%s: %0d done and %0d busy answers", what, done_seen, busy_seen));
    end
    expect_quiet(what);
    for (int index = 1; index < count; index++) begin
      single(node, RING_OP_WRITE, 8'(index), 16'h5000 | 16'(index));
    end
    for (int index = 0; index < count; index++) begin
      single(node, RING_OP_READ, 8'(index), 16'h0000);
    end
  endtask

  task automatic phase_back_to_back();
    begin_phase("phase 3 back to back");
    for (int node = 0; node < ENGINES; node++) begin
      back_to_back_pair(node);
      single(node, RING_OP_READ, 8'h03, 16'h0000);
      single(node, RING_OP_READ, 8'h04, 16'h0000);
    end
    back_to_back_burst(1, 12);
    end_phase();
  endtask

  // ==========================================================================
  // Phase 4 : one access outstanding at each engine
  // ==========================================================================
  task automatic four_at_once(input logic [1:0] op, input int round, input int order [ENGINES]);
    clear_plan();
    for (int node = 0; node < ENGINES; node++) begin
      plan_access(node, op, 8'(5 + node), 16'(round * 16'h1000) | 16'h0600 | 16'(node));
      plan_order[node] = order[node];
    end
    run_plan(1'b0);
  endtask

  task automatic phase_four_outstanding();
    begin_phase("phase 4 four outstanding");
    four_at_once(RING_OP_WRITE, 1, '{0, 1, 2, 3});
    four_at_once(RING_OP_READ, 1, '{0, 1, 2, 3});
    four_at_once(RING_OP_WRITE, 2, '{3, 2, 1, 0});
    four_at_once(RING_OP_READ, 2, '{2, 0, 3, 1});
    four_at_once(RING_OP_WRITE, 3, '{1, 3, 0, 2});
    four_at_once(RING_OP_READ, 3, '{3, 1, 2, 0});
    end_phase();
  endtask

  // ==========================================================================
  // Phase 5 : ring reset in mid-traffic
  // ==========================================================================
  // The reset lands a little later in each round, so that it meets each
  // engine's access in each phase of its handshake and its answer on the way
  task automatic phase_ring_reset();
    int reissued;
    int busy;

    begin_phase("phase 5 ring reset in traffic");
    reissued = reissue_count;
    busy     = busy_count;
    for (int delay = 0; delay < 20; delay++) begin
      clear_plan();
      for (int node = 0; node < ENGINES; node++) begin
        plan_access(node, RING_OP_WRITE, 8'h09, 16'(delay << 8) | 16'h0090 | 16'(node));
      end
      fork
        run_plan(1'b1);
        begin
          repeat (delay) @(posedge ring_clk);
          ring_reset_idle();
        end
      join
      read_all(8'h09);
      read_all(8'h01);
      read_all(8'h06);
    end
    if (reissue_count == reissued) begin
      report_miss("no ring reset left an access unanswered");
    end
    $display("%s: %0d accesses sent again after a ring reset, %0d busy answers", phase_name,
             reissue_count - reissued, busy_count - busy);
    end_phase();
  endtask

  // ==========================================================================
  // Phase 6 : core reset of one engine
  // ==========================================================================
  task automatic others_and_reset(input int reset_node, input logic [1:0] op, input logic [7:0] address,
                                  input int round);
    clear_plan();
    for (int node = 0; node < ENGINES; node++) begin
      plan_access(node, op, address, 16'hA000 | 16'(round << 4) | 16'(node));
    end
    plan_expect[reset_node] = RING_STATUS_IN_RESET;
    run_plan(1'b0);
  endtask

  // Engine n samples its write about 2n + 1 ring cycles into the plan, so
  // the reset lands 1, 3, 4 and 6 cycles after it, from the handshake's
  // first phase to its done answer
  localparam int RESET_LANDING [ENGINES] = '{2, 6, 9, 13};

  task automatic core_reset_alone(input int reset_node);
    // Reset lands on the engine's access, with the other streams running
    stop_stream(reset_node);
    clear_plan();
    for (int node = 0; node < ENGINES; node++) begin
      plan_access(node, RING_OP_WRITE, 8'h0A, 16'hB000 | 16'(node));
    end
    plan_either[reset_node] = 1'b1;
    fork
      run_plan(1'b0);
      begin
        repeat (RESET_LANDING[reset_node]) @(posedge ring_clk);
        core_reset_assert(reset_node);
      end
    join
    $display("%s: engine %0d's write met by its core reset answered %s", phase_name, reset_node,
             status_name(plan_status[reset_node]));

    // Others done, the engine in reset answers core in reset
    wait_edges(SETTLE_EDGES);
    others_and_reset(reset_node, RING_OP_WRITE, 8'h0A, 0);
    others_and_reset(reset_node, RING_OP_READ, 8'h0A, 1);
    others_and_reset(reset_node, RING_OP_WRITE, 8'h0B, 2);
    others_and_reset(reset_node, RING_OP_READ, 8'h0B, 3);
    others_and_reset(reset_node, RING_OP_READ, 8'h01, 4);

    // Masks and counters cleared, and a packet of the stream dropped
    core_reset_release(reset_node);
    wait_edges(SETTLE_EDGES);
    for (int address = 0; address < GROUPS; address++) begin
      single(reset_node, RING_OP_READ, 8'(address), 16'h0000);
    end
    dropped_packet(reset_node);
    for (int address = COUNTER_BASE; address < COUNTER_BASE + COUNTERS; address++) begin
      single(reset_node, RING_OP_READ, 8'(address), 16'h0000);
    end
    single(reset_node, RING_OP_WRITE, NOT_MEMBER, 16'h1234);
    single(reset_node, RING_OP_READ, NOT_MEMBER, 16'h0000);

    // Accesses work again
    single(reset_node, RING_OP_WRITE, STREAM_MASK, 16'h0001);
    single(reset_node, RING_OP_WRITE, 8'h01, 16'h6100 | 16'(reset_node));
    start_stream(reset_node);
    read_all(8'h01);
    read_all(8'h0A);
    read_all(8'h0B);
  endtask

  task automatic phase_core_reset();
    begin_phase("phase 6 core reset of one engine");
    for (int node = 0; node < ENGINES; node++) begin
      core_reset_alone(node);
    end
    end_phase();
  endtask

  // ==========================================================================
  // Phase 7 : first access after each reset
  // ==========================================================================
  // Writes on every ring cycle from the release of core_rst_n: those that
  // the node samples before it sees the release are answered core in
  // reset, the next one is taken and done, and the rest are busy.
  task automatic core_release_sweep(input int node);
    logic [31:0] frame;
    logic        found;
    int          count;
    int          refused;
    int          busy;
    int          done;
    int          taken;
    int          waited;
    longint      edge_at_node;
    string       what;

    what = $sformatf("core release sweep at engine %0d", node);
    stop_stream(node);
    core_reset_assert(node);
    repeat (40) @(posedge core_clk);
    sent_edges.delete();
    between_edges();
    core_rst_n[node] = 1'b1;
    count = 0;
    forever begin
      @(posedge ring_clk);
      #(PUSH_DELAY_NS);
      if (in_ready[node] === 1'b1) begin
        if ((ring_edge + 1 + node - ready_edge[node]) > SWEEP_LAST) begin
          break;
        end
      end else if (count > 3 * SWEEP_LAST + READY_TIMEOUT / 3) begin
        report_miss($sformatf("%s: in_ready did not rise", what));
        break;
      end
      outbox.push_back(frame_of(RING_OP_WRITE, 4'(node), RING_STATUS_DONE, 8'h0C, 16'hC000 | 16'(count)));
      count++;
    end
    clear_registers(node);

    // Refusals in slot order, the done answer once the slots are free. The
    // taken frame follows the last core-in-reset answer, and the register
    // read below confirms which one it was.
    refused = 0;
    busy    = 0;
    done    = 0;
    for (int index = 0; index < count; index++) begin
      next_arrival(what, frame, found);
      if (!found || !answer_of(what, frame, node, 8'h0C)) begin
        continue;
      end
      if (frame[25:24] == RING_STATUS_DONE) begin
        done++;
      end else if ((frame[25:24] == RING_STATUS_IN_RESET) && (busy == 0) && (done == 0)) begin
        if (refused < sent_edges.size()) begin
          check_slot(what, sent_edges[refused]);
        end
        refused++;
        in_reset_count++;
      end else if (frame[25:24] == RING_STATUS_BUSY) begin
        if (refused + 1 + busy < sent_edges.size()) begin
          check_slot(what, sent_edges[refused + 1 + busy]);
        end
        busy++;
        busy_count++;
      end else begin
        report_miss($sformatf("%s: answer %h out of order", what, frame));
      end
    end
    taken = refused;
    if ((done != 1) || (refused + 1 + busy != count)) begin
      report_miss($sformatf("%s: %0d frames gave %0d core in reset, %0d done and %0d busy answers", what, count,
                            refused, done, busy));
      taken = -1;
    end

    // The taken frame lies at the third or fourth edge after the release
    waited = 0;
    while ((sent_edges.size() < count) && (waited < ANSWER_TIMEOUT)) begin
      @(negedge ring_clk);
      waited++;
    end
    if ((taken < 0) || (taken >= sent_edges.size())) begin
      report_miss($sformatf("%s: no access taken of %0d", what, count));
    end else begin
      edge_at_node = sent_edges[taken] + node - ready_edge[node];
      $display("%s: access at ring edge %0d after the release taken, %0d answered core in reset", what,
               edge_at_node, taken);
      if ((edge_at_node != 3) && (edge_at_node != 4)) begin
        report_miss($sformatf("%s: first access taken at ring edge %0d after the release", what, edge_at_node));
      end
      if ((taken == 0) || (sent_edges[taken - 1] + node - ready_edge[node] >= edge_at_node)) begin
        report_miss($sformatf("%s: no access answered core in reset before the taken one", what));
      end
      masks[node][12] = 16'hC000 | 16'(taken);
    end
    expect_quiet(what);
    single(node, RING_OP_READ, 8'h0C, 16'h0000);
    single(node, RING_OP_WRITE, STREAM_MASK, 16'h0001);
    start_stream(node);
  endtask

  // Frames sampled at edges 1 and 2 after the release are ignored, accesses
  // at edges 3 and 4 are busy, and the one at edge 5 is taken
  task automatic ring_release_sweep();
    logic [31:0] frame;
    logic        found;
    string       what;

    what = "ring release sweep at engine 0";
    ring_reset_assert();
    repeat (3) @(posedge ring_clk);
    sent_edges.delete();
    @(posedge ring_clk);
    #(PUSH_DELAY_NS);
    early_send = 1'b1;
    for (int index = 1; index <= 5; index++) begin
      outbox.push_back(frame_of(RING_OP_WRITE, 4'd0, RING_STATUS_DONE, 8'h0D, 16'hD000 | 16'(index)));
    end
    #(RESET_DELAY_NS - PUSH_DELAY_NS);
    ring_rst_n = 1'b1;
    wait_edges(6);
    early_send = 1'b0;
    if ((sent_edges.size() != 5) || (sent_edges[0] != release_base + 1)) begin
      report_miss($sformatf("%s: bench error, the first frame was not sampled at edge 1", what));
    end
    for (int index = 3; index <= 5; index++) begin
      next_arrival(what, frame, found);
      if (found && answer_of(what, frame, 0, 8'h0D)) begin
        if (frame[25:24] != ((index == 5) ? RING_STATUS_DONE : RING_STATUS_BUSY)) begin
          report_miss($sformatf("%s: access at edge %0d answered %s", what, index, status_name(frame[25:24])));
        end else if (index < 5) begin
          check_slot($sformatf("%s, access at edge %0d", what, index), release_base + index);
        end
        busy_count += (frame[25:24] == RING_STATUS_BUSY) ? 1 : 0;
      end
    end
    expect_quiet(what);
    masks[0][13] = 16'hD005;
    single(0, RING_OP_READ, 8'h0D, 16'h0000);
  endtask

  // The master's first frame after the wait goes to one engine, and then to
  // all four on consecutive cycles
  task automatic ring_release_first(input int first_node, input logic all_engines);
    clear_plan();
    for (int node = 0; node < ENGINES; node++) begin
      plan_order[node] = (first_node + node) % ENGINES;
      if (all_engines || (node == first_node)) begin
        plan_access(node, RING_OP_WRITE, 8'h0E, 16'hE000 | 16'(first_node << 4) | 16'(node));
      end
    end
    ring_reset_idle();
    sent_edges.delete();
    run_plan(1'b0);
    if ((sent_edges.size() == 0) || (sent_edges[0] != release_base + RELEASE_WAIT + 1)) begin
      report_miss($sformatf("first access after the ring reset not sampled at edge %0d", RELEASE_WAIT + 1));
    end
  endtask

  task automatic phase_first_access();
    begin_phase("phase 7 first access after each reset");
    for (int node = 0; node < ENGINES; node++) begin
      core_release_sweep(node);
    end
    ring_release_sweep();
    for (int node = 0; node < ENGINES; node++) begin
      ring_release_first(node, 1'b0);
    end
    ring_release_first(2, 1'b1);
    read_all(8'h0E);
    read_all(8'h0C);
    end_phase();
  endtask

  // ==========================================================================
  // Phase 8 : both counter views and the revision
  // ==========================================================================
  // Each engine drops a different number of its stream's packets, so that a
  // read or clear that reached another engine would show
  task automatic drop_packets(input int node, input int count);
    stop_stream(node);
    single(node, RING_OP_WRITE, STREAM_MASK, 16'h0000);
    repeat (count) dropped_packet(node);
    single(node, RING_OP_WRITE, STREAM_MASK, 16'h0001);
    start_stream(node);
  endtask

  task automatic phase_counter_views();
    int order [ENGINES] = '{2, 0, 3, 1};

    begin_phase("phase 8 counter views and revision");
    for (int node = 0; node < ENGINES; node++) begin
      drop_packets(node, node + 1);
    end

    // Reads of 0x18 to 0x1F and 0x25 to 0x27, and writes to the revision and
    // the read-and-clear view, leave every count
    for (int address = COUNTER_BASE; address < CLEARING_BASE; address++) begin
      read_all(8'(address));
    end
    for (int address = CLEARING_BASE + COUNTERS; address < CLEARING_BASE + 8; address++) begin
      read_all(8'(address));
    end
    for (int node = 0; node < ENGINES; node++) begin
      single(node, RING_OP_WRITE, REVISION_ADDR, 16'hFFFF);
      single(node, RING_OP_WRITE, CLEARING_BASE + (NOT_MEMBER - COUNTER_BASE), 16'hFFFF);
    end
    read_all(REVISION_ADDR);
    read_all(NOT_MEMBER);

    // A read-and-clear at one engine clears only that engine's counter
    for (int index = 0; index < ENGINES; index++) begin
      single(order[index], RING_OP_READ, CLEARING_BASE + (NOT_MEMBER - COUNTER_BASE), 16'h0000);
      read_all(NOT_MEMBER);
    end

    // Four read-and-clears outstanding at once, each with its own count
    for (int node = 0; node < ENGINES; node++) begin
      drop_packets(node, ENGINES - node);
    end
    read_all(CLEARING_BASE + (NOT_MEMBER - COUNTER_BASE));
    read_all(NOT_MEMBER);
    read_all(CLEARING_BASE + (NOT_MEMBER - COUNTER_BASE));
    end_phase();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // A ring edge on a core edge would leave the order of the two to the
  // simulator. The check takes the edge times as simulated, since the 1 ps
  // step rounds each half period (1.111 ns runs at 1.112 ns), and tests
  // every ring edge of one common period of the two clocks.
  longint core_first_ps  = -1;
  longint core_last_ps   = -1;
  longint core_period_ps = 0;
  longint ring_first_ps  = -1;
  longint ring_last_ps   = -1;
  longint ring_period_ps = 0;
  logic   period_changed = 1'b0;

  always @(posedge core_clk) begin
    realtime now;
    longint  now_ps;

    // Taken through a variable, since one simulator rounds the time in a
    // cast of $realtime to whole units
    now    = $realtime;
    now_ps = longint'(now * 1000.0);
    if (core_last_ps >= 0) begin
      if ((core_period_ps != 0) && (now_ps - core_last_ps != core_period_ps)) begin
        period_changed = 1'b1;
      end
      core_period_ps = now_ps - core_last_ps;
    end else begin
      core_first_ps = now_ps;
    end
    core_last_ps = now_ps;
  end

  always @(posedge ring_clk) begin
    realtime now;
    longint  now_ps;

    now    = $realtime;
    now_ps = longint'(now * 1000.0);
    if (ring_last_ps >= 0) begin
      if ((ring_period_ps != 0) && (now_ps - ring_last_ps != ring_period_ps)) begin
        period_changed = 1'b1;
      end
      ring_period_ps = now_ps - ring_last_ps;
    end else begin
      ring_first_ps = now_ps;
    end
    ring_last_ps = now_ps;
  end

  task automatic check_ring_phase();
    longint first;
    longint second;
    longint rest;
    longint phase_edges;
    longint distance;
    longint after_ps;
    longint before_ps;

    if (period_changed || (core_period_ps == 0) || (ring_period_ps == 0)) begin
      report_miss("bench error: no steady period measured on core_clk and ring_clk");
      return;
    end
    first  = core_period_ps;
    second = ring_period_ps;
    while (second != 0) begin
      rest   = first % second;
      first  = second;
      second = rest;
    end
    phase_edges = core_period_ps / first;
    $display("start: first ring edge %0d ps after time 0, simulated periods %0d ps (core_clk) and %0d ps (ring_clk)",
             ring_first_ps, core_period_ps, ring_period_ps);
    after_ps  = core_period_ps;
    before_ps = core_period_ps;
    for (longint cycle = 0; cycle < phase_edges; cycle++) begin
      distance = (ring_first_ps + ring_period_ps * cycle - core_first_ps) % core_period_ps;
      if (distance == 0) begin
        report_miss($sformatf("bench error: ring phase %0d ps puts ring edge %0d on a core edge", ring_phase_ps,
                              cycle));
        return;
      end
      after_ps  = (distance < after_ps) ? distance : after_ps;
      before_ps = (core_period_ps - distance < before_ps) ? core_period_ps - distance : before_ps;
    end
    $display("start: over %0d ring edges, the nearest is %0d ps before and %0d ps after a core edge", phase_edges,
             before_ps, after_ps);
  endtask

  task automatic run_four();
    // Both domains of every engine out of reset, and the streams started
    begin_phase("start");
    check_ring_phase();
    between_edges();
    core_rst_n = '1;
    #(1.37);
    ring_rst_n = 1'b1;
    for (int node = 0; node < ENGINES; node++) begin
      wait (in_ready[node] === 1'b1);
      clear_registers(node);
    end
    wait_edges(SETTLE_EDGES);
    arrivals_on = 1'b1;
    expect_quiet("idle after reset");
    for (int node = 0; node < ENGINES; node++) begin
      single(node, RING_OP_WRITE, STREAM_MASK, 16'h0001);
      start_stream(node);
    end
    end_phase();

    phase_hops();
    phase_unclaimed();
    phase_back_to_back();
    phase_four_outstanding();
    phase_ring_reset();
    phase_core_reset();
    phase_first_access();
    phase_counter_views();

    // Streams drained and every result seen
    begin_phase("end");
    for (int node = 0; node < ENGINES; node++) begin
      stop_stream(node);
      if (stream_results[node] < 1000) begin
        report_miss($sformatf("engine %0d gave only %0d results", node, stream_results[node]));
      end
    end
    read_all(STREAM_MASK);
    expect_quiet("at the end");
    end_phase();
  endtask

  initial begin
    core_rst_n = '0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    #(8.0 * RING_PERIOD_NS);
    if (test_name == "four") begin
      run_four();
    end else begin
      report_miss($sformatf("unknown run \"%s\"", test_name));
    end
    finish_run();
  end

endmodule
