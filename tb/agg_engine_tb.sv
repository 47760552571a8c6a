// ============================================================================
// agg_engine_tb.sv : self-checking testbench of agg_engine
// ============================================================================
`timescale 1ns / 1ps

module agg_engine_tb;

  import agg_pkg::*;
  import agg_engine_tb_model::*;
  import agg_engine_tb_traffic::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real    RING_PERIOD_NS  = 4.0;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int     QUIET_EDGES     = LATENCY + 4;

  localparam string RUN_NAMES [12] = '{
    "workload", "flip", "handover", "mask_change", "short_packets", "length", "nan", "ring", "core_reset",
    "ring_reset", "handshake_reset", "arith"
  };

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
  // Bench parts
  // ==========================================================================
  agg_engine_tb_driver driver (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_ready   (in_ready),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_slot    (in_slot),
    .in_parity  (in_parity),
    .in_rank    (in_rank),
    .in_group   (in_group)
  );

  agg_engine_tb_monitor monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_slot    (in_slot),
    .in_parity  (in_parity),
    .in_rank    (in_rank),
    .in_group   (in_group),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_slot   (out_slot),
    .out_parity (out_parity),
    .out_group  (out_group)
  );

  agg_engine_tb_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  agg_engine_tb_traffic_runs traffic_runs ();

  agg_engine_tb_ring_runs ring_runs ();

  agg_engine_tb_reset_runs reset_runs ();

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real   period_ns;
  real   ring_phase_ns;
  string test_name;
  logic  run_started = 1'b0;
  int    name_hash;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring phase changes from run to run and is never a multiple of
  // 0.125 ns, so that no ring edge meets a core edge
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    name_hash = 0;
    for (int index = 0; index < test_name.len(); index++) begin
      name_hash = name_hash * 31 + int'(test_name[index]);
    end
    name_hash     = name_hash & 32'h7FFF_FFFF;
    ring_phase_ns = 0.037 + 0.1 * real'(name_hash % 39);
    ring_clk      = 1'b0;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    forever begin
      @(posedge core_clk);
      if (core_cycle > WATCHDOG_CYCLES) begin
        report_miss($sformatf("watchdog: run %s still going after %0d core cycles", test_name, WATCHDOG_CYCLES));
        $display("BENCH FAIL: %0d misses", miss_count);
        $error("agg_engine bench failed");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic core_reset_pulse(input real width_ns);
    core_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input real width_ns);
    ring_rst_n = 1'b0;
    #(width_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    do begin
      @(negedge core_clk);
    end while (monitor.in_reset || (in_ready !== 1'b1));
  endtask

  // Off the edges of both clocks, for resets and other asynchronous events
  task automatic between_edges();
    @(posedge core_clk);
    #(period_ns * 0.3);
  endtask

  task automatic wait_engine_quiet();
    do begin
      @(negedge core_clk);
    end while ((in_valid !== 1'b0) || (core_cycle - last_transfer_edge <= QUIET_EDGES) ||
               (expected_results.size() != 0));
  endtask

  task automatic write_masks();
    for (int group = 0; group < group_count; group++) begin
      if (plan_mask[group] != group_mask[group]) begin
        ring.write_register(8'(group), plan_mask[group]);
      end
    end
  endtask

  // Random groups of the given size range, written to the design
  task automatic setup_groups(input int groups, input int min_members, input int max_members);
    logic [15:0] mask;
    int          members;

    for (int group = 0; group < groups; group++) begin
      mask    = '0;
      members = random_range(min_members, max_members);
      while ($countones(mask) < members) begin
        mask[random_below(NUM_RANKS)] = 1'b1;
      end
      plan_mask[group] = mask;
    end
    write_masks();
  endtask

  // Counters, closed flags and bitmaps against the reference
  task automatic check_state();
    wait_engine_quiet();
    for (int counter = 0; counter < counter_count; counter++) begin
      ring.check_register(ADDRESS_COUNTERS + 8'(counter));
    end
    for (int slot = 0; slot < slot_count; slot++) begin
      ring.check_register(ADDRESS_CLOSED + 8'(slot));
      ring.check_register(ADDRESS_BITMAP + 8'(slot));
      ring.check_register(ADDRESS_BITMAP + 8'd64 + 8'(slot));
    end
  endtask

  task automatic expect_value(input string what, input longint value, input longint expected);
    if (value != expected) begin
      report_miss($sformatf("%s is %0d, expected %0d", what, value, expected));
    end
  endtask

  task automatic finish_run();
    wait_engine_quiet();
    ring.wait_quiet();
    $display("run %s: %0d flits, %0d heads, %0d result flits", test_name, flits_taken, heads_taken,
             result_flits_seen);
    $display("run %s: ring %0d taken, %0d answered, %0d forwarded, %0d busy, %0d core in reset", test_name,
             ring.accepted_count, ring.answered_count, ring.forwarded_count, ring.busy_answers, ring.reset_answers);
    if (miss_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d misses", miss_count);
      $error("agg_engine bench failed");
    end
    $finish;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Functional mode, in which scan_out is left free and so never read
    scan_en    = 1'b0;
    scan_in    = '0;
    clear_bench_state();
    plan_reset();
    #0.01;
    random_seed(name_hash);

    // Both resets at their level, released off the edges
    #(8.0 * RING_PERIOD_NS);
    between_edges();
    core_rst_n = 1'b1;
    #(1.37);
    ring_rst_n = 1'b1;
    wait_core_ready();
    ring.wait_allowed();

    // Each run waits for its name in a process of its own
    if (test_name inside {RUN_NAMES}) begin
      run_started = 1'b1;
    end else begin
      report_miss($sformatf("unknown run \"%s\"", test_name));
      finish_run();
    end
  end

endmodule
