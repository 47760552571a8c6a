// ============================================================================
// agg_engine_tb_traffic_runs.sv : runs on slot state, sums and lengths
// ============================================================================
`timescale 1ns / 1ps

module agg_engine_tb_traffic_runs;

  import agg_pkg::*;
  import agg_engine_tb_float::*;
  import agg_engine_tb_model::*;
  import agg_engine_tb_traffic::*;

  localparam int WRITE_EMIT      = OUTCOME_WRITE | OUTCOME_EMIT;
  localparam int ACCUMULATE_EMIT = OUTCOME_ACCUMULATE | OUTCOME_EMIT;
  localparam int PAIRS           = 16;

  // ==========================================================================
  // Shorthands
  // ==========================================================================
  task automatic send(input int slot, input logic parity, input int rank, input int group, input int length,
                      input int outcome);
    agg_engine_tb.driver.send(slot, parity, rank, group, length, outcome);
  endtask

  task automatic quiet();
    agg_engine_tb.wait_engine_quiet();
  endtask

  task automatic check(input logic [7:0] address);
    agg_engine_tb.ring.check_register(address);
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    agg_engine_tb.ring.write_register(address, data);
  endtask

  task automatic group_of(input int group, input logic [15:0] mask);
    plan_mask[group] = mask;
    write(8'(group), mask);
  endtask

  task automatic check_slot(input int slot);
    check(ADDRESS_CLOSED + 8'(slot));
    check(ADDRESS_BITMAP + 8'(slot));
    check(ADDRESS_BITMAP + 8'd64 + 8'(slot));
  endtask

  // One value in every lane of every flit
  task automatic send_value(input int slot, input logic parity, input int rank, input int group, input int length,
                            input int outcome, input logic [15:0] value);
    make_packet(slot, parity, rank, group, length, VALUES_NORMAL, outcome);
    for (int index = 0; index < length; index++) begin
      packet_data[index] = {LANES{value}};
    end
    agg_engine_tb.driver.send_packet();
  endtask

  task automatic expect_sum(input string what, input int slot, input logic parity, input logic [15:0] expected);
    agg_engine_tb.expect_value(what, fp32_to_bf16(row_sum[parity][slot][0][0]), expected);
  endtask

  task automatic expect_counter(input int counter, input logic [15:0] expected);
    logic [15:0] value;

    agg_engine_tb.ring.read_register(ADDRESS_COUNTERS + 8'(counter), value);
    agg_engine_tb.expect_value($sformatf("counter %h", ADDRESS_COUNTERS + 8'(counter)), value, expected);
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  task automatic run_workload();
    longint window_start;
    longint window_end;
    longint flits_start;
    longint flits_end;
    longint latency;
    longint thousandths;

    agg_engine_tb.setup_groups(8, 2, 5);
    for (int slot = 0; slot < NUM_SLOTS - 2; slot++) begin
      plan_slot(slot, slot % 8);
    end

    // Latency without contention
    group_of(15, 16'h0001);
    quiet();
    send(NUM_SLOTS - 1, 1'b0, 0, 15, 4, WRITE_EMIT);
    quiet();
    latency = result_start_log[result_start_log.size() - 1] - last_head_edge;
    $display("FIGURE latency_cycles %0d", latency);
    agg_engine_tb.expect_value("latency from ingress to egress", latency, LATENCY);

    // One flit per cycle, measured away from the start and the drain
    fork
      agg_engine_tb.driver.run_plan(core_cycle + 6000);
      begin
        repeat (500) @(negedge agg_engine_tb.core_clk);
        window_start = core_cycle;
        flits_start  = flits_taken;
        repeat (5000) @(negedge agg_engine_tb.core_clk);
        window_end = core_cycle;
        flits_end  = flits_taken;
      end
    join
    thousandths = (flits_end - flits_start) * 1000 / (window_end - window_start);
    $display("FIGURE flits_per_cycle %0d.%03d", thousandths / 1000, thousandths % 1000);
    $display("workload: %0d rounds completed", plan_rounds_completed);
    agg_engine_tb.expect_value("flits per thousand cycles", thousandths, 1000);
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // Copy flip against late copies and retransmissions
  // ==========================================================================
  task automatic run_flip();
    // Slot 20 with heads four cycles apart: late copies just ahead of an
    // emit, and a new round on the reopened copy just behind one
    group_of(10, 16'h000E);
    send(20, 1'b0, 1, 10, 4, OUTCOME_WRITE);
    send(20, 1'b0, 2, 10, 4, OUTCOME_ACCUMULATE);
    send(20, 1'b0, 3, 10, 4, ACCUMULATE_EMIT);
    send(20, 1'b1, 1, 10, 4, OUTCOME_WRITE);
    send(20, 1'b0, 2, 10, 4, OUTCOME_CLOSED);
    send(20, 1'b1, 2, 10, 4, OUTCOME_ACCUMULATE);
    send(20, 1'b1, 2, 10, 4, OUTCOME_DUPLICATE);
    send(20, 1'b0, 3, 10, 4, OUTCOME_CLOSED);
    send(20, 1'b1, 3, 10, 4, ACCUMULATE_EMIT);
    send(20, 1'b0, 1, 10, 4, OUTCOME_WRITE);
    send(20, 1'b1, 2, 10, 4, OUTCOME_CLOSED);
    send(20, 1'b0, 2, 10, 4, OUTCOME_ACCUMULATE);
    send(20, 1'b0, 3, 10, 4, ACCUMULATE_EMIT);

    // Drop priority on the closed copy 0: not a member, then closed
    send(20, 1'b0, 0, 10, 4, OUTCOME_MEMBER);
    send(20, 1'b0, 2, 10, 4, OUTCOME_CLOSED);
    quiet();
    check_slot(20);

    // A result lost on the way to rank 1: its retransmissions meet the closed
    // copy and round 1 cannot complete until the slot is cleared and both
    // ranks restart at parity 0
    group_of(12, 16'h0003);
    send_value(21, 1'b0, 0, 12, 4, OUTCOME_WRITE, 16'h3F80);
    send_value(21, 1'b0, 1, 12, 4, ACCUMULATE_EMIT, 16'h4000);
    quiet();
    expect_sum("round 0 before the loss", 21, 1'b0, 16'h4040);
    write(ADDRESS_COUNTERS + 8'(OUTCOME_CLOSED), 16'h0000);
    send_value(21, 1'b1, 0, 12, 4, OUTCOME_WRITE, 16'h4040);
    send_value(21, 1'b0, 1, 12, 4, OUTCOME_CLOSED, 16'h4000);
    send_value(21, 1'b0, 1, 12, 4, OUTCOME_CLOSED, 16'h4000);
    quiet();
    expect_counter(OUTCOME_CLOSED, 16'd2);
    check_slot(21);
    write(ADDRESS_SLOT_CLEAR, 16'd21);
    send_value(21, 1'b0, 0, 12, 4, OUTCOME_WRITE, 16'h3F80);
    send_value(21, 1'b0, 1, 12, 4, ACCUMULATE_EMIT, 16'h4000);
    quiet();
    expect_sum("round 0 after the clear", 21, 1'b0, 16'h4040);
    send_value(21, 1'b1, 0, 12, 4, OUTCOME_WRITE, 16'h4040);
    send_value(21, 1'b1, 1, 12, 4, ACCUMULATE_EMIT, 16'h4080);
    quiet();
    expect_sum("round 1 after the clear", 21, 1'b1, 16'h40E0);
    check_slot(21);

    // Many slots
    agg_engine_tb.setup_groups(6, 2, 4);
    plan_late_percent      = 15;
    plan_duplicate_percent = 15;
    for (int slot = 0; slot < 12; slot++) begin
      plan_slot(slot, slot % 6);
    end
    agg_engine_tb.driver.run_plan(core_cycle + 5000);
    $display("flip: %0d rounds, %0d late copies, %0d retransmissions", plan_rounds_completed, plan_late_copies,
             plan_duplicates);
    if ((plan_late_copies == 0) || (plan_duplicates == 0)) begin
      report_miss("flip sent no late copy or no retransmission");
    end
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // Slot handed to another group
  // ==========================================================================
  task automatic run_handover();
    longint results;

    group_of(2, 16'h0007);
    group_of(3, 16'h0030);
    group_of(4, 16'h0048);
    group_of(5, 16'h0380);

    // After one round, copy 0 is closed until the slot clear
    send(6, 1'b0, 0, 2, 4, OUTCOME_WRITE);
    send(6, 1'b0, 1, 2, 4, OUTCOME_ACCUMULATE);
    send(6, 1'b0, 2, 2, 4, ACCUMULATE_EMIT);
    send(6, 1'b0, 1, 2, 4, OUTCOME_CLOSED);
    send(6, 1'b0, 4, 3, 4, OUTCOME_CLOSED);
    quiet();
    check_slot(6);
    write(ADDRESS_SLOT_CLEAR, 16'd6);
    check_slot(6);
    send(6, 1'b0, 4, 3, 5, OUTCOME_WRITE);
    send(6, 1'b0, 5, 3, 5, ACCUMULATE_EMIT);

    // A late copy of the old group after the clear meets the closed copy 0
    send(6, 1'b0, 1, 2, 4, OUTCOME_CLOSED);
    quiet();
    send(6, 1'b1, 5, 3, 5, OUTCOME_WRITE);
    send(6, 1'b1, 4, 3, 5, ACCUMULATE_EMIT);
    quiet();
    check_slot(6);

    // After three rounds
    for (int round = 0; round < 3; round++) begin
      send(7, round[0], 3, 4, 6, OUTCOME_WRITE);
      send(7, round[0], 6, 4, 6, ACCUMULATE_EMIT);
      quiet();
    end
    check_slot(7);
    send(7, 1'b0, 7, 5, 4, OUTCOME_CLOSED);
    quiet();

    // Bits 5:0 of the data select the slot
    write(ADDRESS_SLOT_CLEAR, 16'hFFC7);
    check_slot(7);
    for (int round = 0; round < 2; round++) begin
      send(7, round[0], 8, 5, 4, OUTCOME_WRITE);
      send(7, round[0], 9, 5, 4, OUTCOME_ACCUMULATE);
      send(7, round[0], 7, 5, 4, ACCUMULATE_EMIT);
      quiet();
    end

    // Slot clear with a packet of the old group still in flight: the late
    // copy opens the new round, and the new group's round never completes
    group_of(11, 16'h0003);
    group_of(12, 16'h0002);
    send_value(5, 1'b0, 0, 11, 4, OUTCOME_WRITE, 16'h3F80);
    send_value(5, 1'b0, 1, 11, 4, ACCUMULATE_EMIT, 16'h4000);
    quiet();
    expect_sum("old group's round", 5, 1'b0, 16'h4040);
    write(ADDRESS_SLOT_CLEAR, 16'd5);
    write(ADDRESS_COUNTERS + 8'(OUTCOME_DUPLICATE), 16'h0000);
    results = result_flits_seen;
    send_value(5, 1'b0, 0, 11, 4, OUTCOME_WRITE, 16'h3F80);
    send_value(5, 1'b0, 1, 12, 4, OUTCOME_ACCUMULATE, 16'h4040);
    send_value(5, 1'b0, 1, 12, 4, OUTCOME_DUPLICATE, 16'h4040);
    quiet();
    agg_engine_tb.expect_value("result flits after the early clear", result_flits_seen - results, 0);
    expect_counter(OUTCOME_DUPLICATE, 16'd1);
    check_slot(5);
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // Mask written while a round is open
  // ==========================================================================
  task automatic run_mask_change();
    longint results;

    group_of(3, 16'h0007);
    send(5, 1'b0, 0, 3, 4, OUTCOME_WRITE);
    send(5, 1'b0, 1, 3, 4, OUTCOME_ACCUMULATE);
    quiet();
    check_slot(5);

    // Shrunk from {0, 1, 2} to {0, 1}, the round can no longer complete
    group_of(3, 16'h0003);
    results = result_flits_seen;
    send(5, 1'b0, 2, 3, 4, OUTCOME_MEMBER);
    send(5, 1'b0, 0, 3, 4, OUTCOME_DUPLICATE);
    send(5, 1'b0, 1, 3, 4, OUTCOME_DUPLICATE);
    quiet();
    agg_engine_tb.expect_value("result flits of the stuck round", result_flits_seen - results, 0);
    check_slot(5);

    // Open again after the slot clear
    write(ADDRESS_SLOT_CLEAR, 16'd5);
    check_slot(5);
    send(5, 1'b0, 0, 3, 4, OUTCOME_WRITE);
    send(5, 1'b0, 1, 3, 4, ACCUMULATE_EMIT);
    quiet();
    agg_engine_tb.expect_value("result flits after the clear", result_flits_seen - results, 4);

    // Grown while the next round is open, the round waits for the new member
    send(5, 1'b1, 0, 3, 4, OUTCOME_WRITE);
    quiet();
    group_of(3, 16'h0007);
    send(5, 1'b1, 1, 3, 4, OUTCOME_ACCUMULATE);
    send(5, 1'b1, 2, 3, 4, ACCUMULATE_EMIT);
    quiet();
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // Short packets with gaps
  // ==========================================================================
  task automatic run_short_packets();
    int     lengths [6] = '{2, 1, 2, 3, 1, 3};
    logic   parity;
    int     outcome;
    longint last_edge;

    group_of(4, 16'h0007);
    group_of(6, 16'h0018);

    // Two 3-flit packets on one slot, the first with a gap before its last flit
    make_packet(9, 1'b0, 0, 4, 3, VALUES_NORMAL, OUTCOME_WRITE);
    packet_gap[2] = 2;
    agg_engine_tb.driver.send_packet();
    make_packet(9, 1'b0, 1, 4, 3, VALUES_NORMAL, OUTCOME_ACCUMULATE);
    agg_engine_tb.driver.send_packet();
    make_packet(9, 1'b0, 2, 4, 3, VALUES_NORMAL, ACCUMULATE_EMIT);
    packet_gap[1] = 1;
    agg_engine_tb.driver.send_packet();
    quiet();

    // Rounds of one to three flits back to back on one slot
    parity = 1'b1;
    foreach (lengths[round]) begin
      for (int rank = 0; rank < 3; rank++) begin
        outcome = (rank == 0) ? OUTCOME_WRITE : (rank == 2) ? ACCUMULATE_EMIT : OUTCOME_ACCUMULATE;
        make_packet(9, parity, rank, 4, lengths[round], VALUES_NORMAL, outcome);
        add_gaps(2);
        agg_engine_tb.driver.send_packet();
      end
      quiet();
      parity = !parity;
    end

    // After one to three flits, with and without a gap, the next packet for
    // the same copy follows as early as in_ready allows
    group_of(7, 16'h0003);
    parity = 1'b0;
    for (int length = 1; length <= 3; length++) begin
      for (int gapped = 0; gapped < 2; gapped++) begin
        make_packet(14, parity, 1, 7, length, VALUES_NORMAL, OUTCOME_WRITE);
        packet_gap[length - 1] = gapped;
        agg_engine_tb.driver.send_packet();
        last_edge = last_transfer_edge;
        make_packet(14, parity, 0, 7, length, VALUES_NORMAL, ACCUMULATE_EMIT);
        agg_engine_tb.driver.send_packet();
        agg_engine_tb.expect_value($sformatf("edges from a %0d-flit packet to the next head", length),
                                   last_head_edge - last_edge, 5 - length);
        quiet();
        parity = !parity;
      end
    end

    // Random short packets on four slots
    plan_min_length = 1;
    plan_max_length = 3;
    plan_max_gap    = 2;
    plan_slot(10, 4);
    plan_slot(11, 6);
    plan_slot(12, 4);
    plan_slot(13, 6);
    agg_engine_tb.driver.run_plan(core_cycle + 3000);
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // Packet length and out_last
  // ==========================================================================
  localparam int SATURATED_DROPS = 400;
  localparam int PHASE_MARGIN    = 8;

  // ==========================================================================
  // Phase of the two clocks
  // ==========================================================================
  // The phase of a ring edge is its distance from the core edges, taken from
  // the edge times as simulated. The simulator's 1 ps step rounds each half
  // period, so a core period of 1.111 ns runs at 1.112 ns.
  longint core_first_ps  = -1;
  longint core_last_ps   = -1;
  longint core_period_ps = 0;
  longint ring_last_ps   = -1;
  longint ring_period_ps = 0;
  logic   period_changed = 1'b0;

  always @(posedge agg_engine_tb.core_clk) begin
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

  always @(posedge agg_engine_tb.ring_clk) begin
    realtime now;
    longint  now_ps;

    now    = $realtime;
    now_ps = longint'(now * 1000.0);
    if (ring_last_ps >= 0) begin
      if ((ring_period_ps != 0) && (now_ps - ring_last_ps != ring_period_ps)) begin
        period_changed = 1'b1;
      end
      ring_period_ps = now_ps - ring_last_ps;
    end
    ring_last_ps = now_ps;
  end

  function automatic longint phase_ps(input real time_ns);
    longint distance;

    distance = longint'(time_ns * 1000.0) - core_first_ps;
    return ((distance % core_period_ps) + core_period_ps) % core_period_ps;
  endfunction

  function automatic longint common_factor(input longint first, input longint second);
    longint rest;

    while (second != 0) begin
      rest   = first % second;
      first  = second;
      second = rest;
    end
    return first;
  endfunction

  // Ring edges that share one phase are a whole number of common periods
  // apart. The run picks the edge of its offset read so that an edge of the
  // same phase falls a few ring edges after the core has sent the given
  // count of length drops.
  task automatic plan_phase(input longint drops, output longint edge_number, output longint phase_edges);
    longint core_edges;
    longint ahead_ps;
    longint target;

    if (period_changed || (core_period_ps == 0) || (ring_period_ps == 0)) begin
      report_miss("bench error: no steady period measured on core_clk and ring_clk");
      agg_engine_tb.finish_run();
    end
    phase_edges = core_period_ps / common_factor(core_period_ps, ring_period_ps);
    $display("length: simulated periods %0d ps (core_clk) and %0d ps (ring_clk), phase repeats every %0d ring edges",
             core_period_ps, ring_period_ps, phase_edges);
    core_edges = drops - drops_sent[COUNTER_LENGTH];
    ahead_ps   = core_last_ps + core_edges * core_period_ps - ring_last_ps;
    target     = agg_engine_tb.ring.ring_edge + (ahead_ps + ring_period_ps - 1) / ring_period_ps + PHASE_MARGIN;

    edge_number = agg_engine_tb.ring.ring_edge + 2;
    edge_number = edge_number + (((target - edge_number) % phase_edges) + phase_edges) % phase_edges;
  endtask

  // The next access is sampled at the given ring edge
  task automatic wait_ring_edge(input longint edge_number);
    do begin
      @(negedge agg_engine_tb.ring_clk);
    end while (agg_engine_tb.ring.ring_edge + 1 < edge_number);
  endtask

  // The next access is sampled at a ring edge of the phase of the given
  // edge. The run stops if none comes before the long packet ends.
  task automatic wait_ring_phase(input longint edge_number, input longint phase_edges, input longint last_drop);
    do begin
      @(negedge agg_engine_tb.ring_clk);
      if (drops_sent[COUNTER_LENGTH] >= last_drop) begin
        report_miss("bench error: no ring edge of the offset's phase before the end of the long packet");
        agg_engine_tb.finish_run();
      end
    end while (((agg_engine_tb.ring.ring_edge + 1 - edge_number) % phase_edges) != 0);
  endtask

  task automatic expect_ring_phase(input longint phase);
    if (phase_ps(agg_engine_tb.ring.sampled_time) != phase) begin
      report_miss($sformatf("bench error: access sampled at ring edge %0d, %0d ps after a core edge, not %0d ps",
                            agg_engine_tb.ring.ring_edge, phase_ps(agg_engine_tb.ring.sampled_time), phase));
    end
  endtask

  // Without heads nearby, the core applies an access a fixed number of core
  // edges after the ring edge that samples it, for a given phase of the two
  // clocks. A plain read of the length counter in mid-packet, with a length
  // drop at every edge, shows that number: it returns the count of the
  // flits taken up to the edge offset after the sampling edge.
  task automatic apply_offset(input longint edge_number, output longint offset, output longint phase);
    logic [15:0] value;
    longint      count;
    int          busy;

    busy = agg_engine_tb.ring.busy_answers;
    wait_ring_edge(edge_number);
    fork
      agg_engine_tb.ring.read_register(ADDRESS_COUNTERS + 8'(COUNTER_LENGTH), value);
      begin
        @(agg_engine_tb.ring.frame_sampled);
        if (agg_engine_tb.ring.ring_edge != edge_number) begin
          report_miss($sformatf("bench error: access sampled at ring edge %0d, not %0d", agg_engine_tb.ring.ring_edge,
                                edge_number));
        end
        phase = phase_ps(agg_engine_tb.ring.sampled_time);
        count = longint'(drop_counter[COUNTER_LENGTH]);
      end
    join
    offset = longint'(value) - count;
    $display("length: a read sampled at ring edge %0d, %0d ps after a core edge, counts flits up to %0d edges later",
             edge_number, phase, offset);
    if ((agg_engine_tb.ring.busy_answers != busy) || (offset < -LATENCY) || (offset > 4 * LATENCY)) begin
      report_miss($sformatf("bench error: no offset from a read of the length counter in mid-packet (%0d)", offset));
    end
  endtask

  task automatic run_length();
    int          results;
    logic [15:0] value;
    logic [15:0] left;
    longint      start;
    longint      sent;
    longint      answered;
    longint      offset;
    longint      exact;
    longint      apply_edge;
    longint      phase_edges;
    longint      phase;

    group_of(5, 16'h0008);
    group_of(6, 16'h0003);

    // Nine-flit emitting packet, then another group's result at once
    send(8, 1'b0, 0, 6, 4, OUTCOME_WRITE);
    results = result_length_log.size();
    send(7, 1'b0, 3, 5, 9, WRITE_EMIT);
    send(8, 1'b0, 1, 6, 4, ACCUMULATE_EMIT);
    quiet();
    agg_engine_tb.expect_value("results", result_length_log.size() - results, 2);
    agg_engine_tb.expect_value("first result slot", result_slot_log[results], 7);
    agg_engine_tb.expect_value("first result length", result_length_log[results], 8);
    agg_engine_tb.expect_value("second result slot", result_slot_log[results + 1], 8);
    agg_engine_tb.expect_value("second result length", result_length_log[results + 1], 4);
    agg_engine_tb.ring.read_register(ADDRESS_COUNTERS + 8'(COUNTER_LENGTH), value);
    agg_engine_tb.expect_value("length drops", value, 1);

    // Longer packets, and a dropped head that also has length drops
    send(10, 1'b0, 3, 5, 12, WRITE_EMIT);
    send(11, 1'b0, 9, 6, 10, OUTCOME_MEMBER);
    send(12, 1'b0, 0, 6, 11, OUTCOME_WRITE);
    send(12, 1'b0, 1, 6, 8, ACCUMULATE_EMIT);
    quiet();
    agg_engine_tb.ring.read_register(ADDRESS_COUNTERS + 8'(COUNTER_LENGTH), value);
    agg_engine_tb.expect_value("length drops", value, 10);
    agg_engine_tb.ring.read_register(ADDRESS_COUNTERS + 8'(OUTCOME_MEMBER), value);
    agg_engine_tb.expect_value("not-a-member drops", value, 1);

    // An out-of-range slot can only be offered when NUM_SLOTS is below
    // 2**SLOT_BITS. With 32 slots and a 5-bit in_slot it cannot occur, and
    // the counter must stay 0.
    if (NUM_SLOTS < (1 << SLOT_BITS)) begin
      send(NUM_SLOTS, 1'b0, 3, 5, 4, OUTCOME_RANGE);
      quiet();
    end
    check(ADDRESS_COUNTERS + 8'(OUTCOME_RANGE));

    // The length counter saturates
    agg_engine_tb.driver.send_long_packet(MAX_FLITS + 65535, 13, 1'b0, 3, 5);
    quiet();
    agg_engine_tb.ring.read_register(ADDRESS_COUNTERS + 8'(COUNTER_LENGTH), value);
    agg_engine_tb.expect_value("saturated length drops", value, 16'hFFFF);

    // Read-and-clear of the saturated counter, alone and then against the
    // increments of a packet that saturates it again
    check(ADDRESS_CLEARING + 8'(COUNTER_LENGTH));
    check(ADDRESS_COUNTERS + 8'(COUNTER_LENGTH));
    start = drops_sent[COUNTER_LENGTH];
    fork
      agg_engine_tb.driver.send_long_packet(MAX_FLITS + 65535 + SATURATED_DROPS, 11, 1'b0, 9, 6);
      begin
        while (drops_sent[COUNTER_LENGTH] < start + SATURATED_DROPS / 4) begin
          @(negedge agg_engine_tb.core_clk);
        end
        plan_phase(start + 65535 + SATURATED_DROPS / 4, apply_edge, phase_edges);
        apply_offset(apply_edge, offset, phase);
        while (drops_sent[COUNTER_LENGTH] < start + 65535 + SATURATED_DROPS / 4) begin
          @(negedge agg_engine_tb.core_clk);
        end
        wait_ring_phase(apply_edge, phase_edges, start + 65535 + SATURATED_DROPS);
        fork
          agg_engine_tb.ring.read_register(ADDRESS_CLEARING + 8'(COUNTER_LENGTH), value);
          begin
            @(agg_engine_tb.ring.frame_sampled);
            expect_ring_phase(phase);
            sent = drops_sent[COUNTER_LENGTH];
          end
        join
        $display("length: read-and-clear sampled at ring edge %0d, %0d ps after a core edge",
                 agg_engine_tb.ring.ring_edge, phase_ps(agg_engine_tb.ring.sampled_time));
        answered = drops_sent[COUNTER_LENGTH];
      end
    join
    quiet();
    agg_engine_tb.expect_value("read-and-clear of the length counter at saturation", value, 16'hFFFF);
    agg_engine_tb.ring.read_register(ADDRESS_COUNTERS + 8'(COUNTER_LENGTH), left);
    $display("length: read-and-clear at saturation in a packet left %0d length drops, %0d to %0d expected", left,
             drops_sent[COUNTER_LENGTH] - answered, drops_sent[COUNTER_LENGTH] - sent + 1);
    if ((left == 16'h0000) || (left < drops_sent[COUNTER_LENGTH] - answered) ||
        (left > drops_sent[COUNTER_LENGTH] - sent + 1)) begin
      report_miss($sformatf("read-and-clear at saturation in a packet left %0d length drops", left));
    end

    // At the phase of the read above, the read-and-clear is applied on the
    // edge that counts the flit after the first offset flits from its
    // sampling edge. The counter then reads 1 and counts every later flit.
    exact = drops_sent[COUNTER_LENGTH] - sent - offset;
    $display("length: read-and-clear at saturation left %0d length drops, %0d expected", left, exact);
    if (exact < 2) begin
      report_miss("bench error: the long packet ended before the read-and-clear at saturation");
    end
    agg_engine_tb.expect_value("length drops left by a read-and-clear at saturation on the edge of an increment",
                               left, exact);
    drop_counter[COUNTER_LENGTH] = left;
    write(ADDRESS_COUNTERS + 8'(COUNTER_LENGTH), 16'hA5A5);
    check(ADDRESS_COUNTERS + 8'(COUNTER_LENGTH));
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // NaN and other special values
  // ==========================================================================
  task automatic run_nan();
    logic [15:0] first [PAIRS] = '{
      16'h7F80, 16'h7FC0, 16'hFFC1, 16'h3F80, 16'h8000, 16'h0000, 16'h7F7F, 16'hFF7F,
      16'h0001, 16'h3F80, 16'h3F81, 16'h7F80, 16'h0080, 16'h4B80, 16'hC000, 16'h8001
    };
    logic [15:0] second [PAIRS] = '{
      16'hFF80, 16'h3F80, 16'h3F80, 16'hBF80, 16'h8000, 16'h8000, 16'h7F7F, 16'hFF7F,
      16'h0001, 16'h3B80, 16'h3B80, 16'h3F80, 16'h8001, 16'h3F80, 16'h4000, 16'h0001
    };
    logic [15:0] sum [PAIRS] = '{
      16'h7FC0, 16'h7FC0, 16'h7FC0, 16'h0000, 16'h8000, 16'h0000, 16'h7F80, 16'hFF80,
      16'h0002, 16'h3F80, 16'h3F82, 16'h7F80, 16'h007F, 16'h4B80, 16'h0000, 16'h0000
    };
    logic [15:0] result;

    // Reference against the specification's cases
    agg_engine_tb.expect_value("0xFFC1 alone", group_of_one_result(16'hFFC1), 16'h7FC0);
    agg_engine_tb.expect_value("0x7F81 alone", group_of_one_result(16'h7F81), 16'h7FC0);
    for (int pair = 0; pair < PAIRS; pair++) begin
      result = fp32_to_bf16(fp32_add(fp32_add(bf16_widen(first[pair]), FP32_NEGATIVE_ZERO), bf16_widen(second[pair])));
      agg_engine_tb.expect_value($sformatf("reference sum of %h and %h", first[pair], second[pair]), result,
                                 sum[pair]);
    end

    // Group of one returns its input, with NaN made canonical
    group_of(0, 16'h0020);
    for (int slot = 0; slot < 4; slot++) begin
      make_packet(slot, 1'b0, 5, 0, 4, VALUES_SPECIAL, WRITE_EMIT);
      packet_data[0][15:0]  = 16'hFFC1;
      packet_data[0][31:16] = 16'h7F81;
      agg_engine_tb.driver.send_packet();
    end
    quiet();

    // Pairs in a group of two, each pair in two lanes
    group_of(1, 16'h0006);
    make_packet(4, 1'b0, 1, 1, 1, VALUES_NORMAL, OUTCOME_WRITE);
    for (int lane = 0; lane < LANES; lane++) begin
      packet_data[0][16*lane +: 16] = first[lane % PAIRS];
    end
    agg_engine_tb.driver.send_packet();
    make_packet(4, 1'b0, 2, 1, 1, VALUES_NORMAL, ACCUMULATE_EMIT);
    for (int lane = 0; lane < LANES; lane++) begin
      packet_data[0][16*lane +: 16] = second[lane % PAIRS];
    end
    agg_engine_tb.driver.send_packet();
    quiet();

    // Special values accumulated in a group of three
    group_of(2, 16'h0E00);
    for (int round = 0; round < 6; round++) begin
      for (int rank = 9; rank < 12; rank++) begin
        make_packet(5, round[0], rank, 2, 4, VALUES_SPECIAL,
                    (rank == 9) ? OUTCOME_WRITE : (rank == 11) ? ACCUMULATE_EMIT : OUTCOME_ACCUMULATE);
        agg_engine_tb.driver.send_packet();
      end
      quiet();
    end
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // FP32 corner cases on every lane
  // ==========================================================================
  // Each case is a chain of six terms, one for each member of the group in
  // arrival order, and a shorter case is padded with -0.0 in front. A result
  // shows only the upper half of the FP32 sum, so an add whose error lies in
  // the lower half is followed by terms that cancel the upper bits exactly.
  // Row r of the run gives lane j the case (r + 7j) modulo the case count, so
  // every lane sees every case.
  localparam int          ARITH_TERMS    = 6;
  localparam int          ARITH_FLITS    = 8;
  localparam int          ARITH_SLOTS    = 30;
  localparam int          ARITH_GROUP    = 7;
  localparam int          SINGLE_GROUP   = 8;
  localparam int          SINGLE_RANK    = 6;
  localparam int          SINGLE_VALUES  = 16;
  localparam int          HAND_CASES     = 36;
  localparam int          DISTANCES      = 52;
  localparam logic [15:0] BF16_MINUS_ZERO = 16'h8000;

  // Terms of rank 1 to 5 and the BF16 result, -0.0 where unused
  localparam logic [95:0] HAND [HAND_CASES] = '{
    // infinities and signed zeros
    {16'h8000, 16'h8000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0},
    {16'h8000, 16'h8000, 16'h8000, 16'hFF80, 16'h7F80, 16'h7FC0},
    {16'h8000, 16'h8000, 16'h8000, 16'h7F80, 16'h7F80, 16'h7F80},
    {16'h8000, 16'h8000, 16'h8000, 16'hFF80, 16'h3F80, 16'hFF80},
    {16'h8000, 16'h8000, 16'h8000, 16'h0000, 16'h8000, 16'h0000},
    {16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h8000},
    {16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h0000, 16'h0000},
    {16'h8000, 16'h8000, 16'h8000, 16'h3F80, 16'hBF80, 16'h0000},
    {16'h8000, 16'h8000, 16'h8000, 16'hBF80, 16'h3F80, 16'h0000},
    // subnormal sums
    {16'h8000, 16'h8000, 16'h8000, 16'h0040, 16'h0040, 16'h0080},
    {16'h8000, 16'h8000, 16'h8000, 16'h007F, 16'h0001, 16'h0080},
    {16'h8000, 16'h8000, 16'h8000, 16'h0080, 16'h8001, 16'h007F},
    {16'h8000, 16'h8000, 16'h8000, 16'h0001, 16'h0001, 16'h0002},
    {16'h8000, 16'h8000, 16'h8000, 16'h8001, 16'h8001, 16'h8002},
    {16'h8000, 16'h8000, 16'h8000, 16'h0001, 16'h8001, 16'h0000},
    {16'h8000, 16'h8000, 16'h8000, 16'h0100, 16'h8081, 16'h007F},
    {16'h8000, 16'h8000, 16'h8000, 16'h807F, 16'h807F, 16'h80FE},
    {16'h8000, 16'h8000, 16'h8000, 16'h0080, 16'h8080, 16'h0000},
    {16'h8000, 16'h8000, 16'h0080, 16'h0001, 16'h8080, 16'h0001},
    {16'h8000, 16'h8000, 16'h0081, 16'h8080, 16'h0001, 16'h0002},
    {16'h8000, 16'h8000, 16'h3F80, 16'h0001, 16'hBF80, 16'h0000},
    {16'h8000, 16'h8000, 16'h0080, 16'h0040, 16'h80C0, 16'h0000},
    // overflow, by rounding in FP32 or in BF16
    {16'h7F7F, 16'h7B7F, 16'h777F, 16'h7300, 16'hFF7F, 16'h7F80},
    {16'h7F7F, 16'h7B7F, 16'h777F, 16'h7280, 16'hFF7F, 16'h7B80},
    {16'hFF7F, 16'hFB7F, 16'hF77F, 16'hF300, 16'h7F7F, 16'hFF80},
    {16'h8000, 16'h8000, 16'h7F7F, 16'h7F7F, 16'hFF7F, 16'h7F80},
    {16'h8000, 16'h8000, 16'h8000, 16'h7F7F, 16'h7B00, 16'h7F80},
    {16'h8000, 16'h8000, 16'h8000, 16'hFF7F, 16'hFB00, 16'hFF80},
    {16'h8000, 16'h8000, 16'h8000, 16'h7F7E, 16'h7B00, 16'h7F7E},
    {16'h8000, 16'h8000, 16'h8000, 16'h7F7F, 16'h7A80, 16'h7F7F},
    {16'h8000, 16'h8000, 16'h8000, 16'h7F00, 16'h7F00, 16'h7F80},
    {16'h8000, 16'h7F7F, 16'h7B7F, 16'h777F, 16'hF300, 16'h7F80},
    // subtraction without a normalization shift
    {16'h8000, 16'h8000, 16'h8000, 16'h3FC0, 16'hBE80, 16'h3FA0},
    {16'h8000, 16'h8000, 16'h8000, 16'h3FC0, 16'hBF00, 16'h3F80},
    {16'h8000, 16'h8000, 16'h8000, 16'h4040, 16'hBF80, 16'h4000},
    {16'h8000, 16'h8000, 16'h8000, 16'hC040, 16'h3F80, 16'hC000}
  };

  localparam int DISTANCE_LIST [DISTANCES] = '{
    0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28,
    29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 47, 48, 63, 64, 65, 100, 127, 128, 200, 250, 253
  };

  logic [ARITH_TERMS-1:0][15:0] arith_cases [$];
  logic [15:0]                  case_terms [ARITH_TERMS];
  int                           case_size;
  int                           case_count;

  function automatic logic [15:0] nan_with_bit(input int index);
    return {index >= 7, 8'hFF, 7'(1 << (index % 7))};
  endfunction

  // Code of sign * 2**(biased - 127), subnormal codes included
  function automatic logic [15:0] bf16_power(input logic sign, input int biased);
    if ((biased >= 1) && (biased <= 254)) begin
      return {sign, 8'(biased), 7'd0};
    end
    if ((biased >= -6) && (biased <= 0)) begin
      return {sign, 8'd0, 7'(1 << (biased + 6))};
    end
    report_miss($sformatf("bench error: 2**%0d has no BF16 code", biased - 127));
    return 16'h0000;
  endfunction

  function automatic void case_begin();
    case_size = 0;
  endfunction

  function automatic void case_term(input logic [15:0] value);
    if (case_size == ARITH_TERMS) begin
      report_miss("bench error: case with too many terms");
      return;
    end
    case_terms[case_size] = value;
    case_size++;
  endfunction

  // An FP32 value as BF16 powers of two, one for each set significand bit
  function automatic void case_fp32(input logic [31:0] value);
    int biased;

    biased = int'(value[30:23]);
    case_term(bf16_power(value[31], biased));
    for (int index = 22; index >= 0; index--) begin
      if (value[index]) begin
        case_term(bf16_power(value[31], biased - 23 + index));
      end
    end
  endfunction

  function automatic logic [31:0] case_sum(input logic [ARITH_TERMS-1:0][15:0] entry);
    logic [31:0] sum;

    sum = fp32_add(bf16_widen(entry[0]), FP32_NEGATIVE_ZERO);
    for (int rank = 1; rank < ARITH_TERMS; rank++) begin
      sum = fp32_add(sum, bf16_widen(entry[rank]));
    end
    return sum;
  endfunction

  // A flip negates every term, which negates the result
  function automatic void case_end(input logic flip);
    logic [ARITH_TERMS-1:0][15:0] entry;

    for (int rank = 0; rank < ARITH_TERMS; rank++) begin
      entry[rank] = BF16_MINUS_ZERO;
    end
    for (int index = 0; index < case_size; index++) begin
      entry[ARITH_TERMS - case_size + index] = case_terms[index] ^ {flip, 15'd0};
    end
    arith_cases.push_back(entry);
  endfunction

  // Reference against a value known by construction
  function automatic void case_expect(input string family, input logic [15:0] expected);
    logic [15:0] result;

    result = fp32_to_bf16(case_sum(arith_cases[arith_cases.size() - 1]));
    if (result != expected) begin
      report_miss($sformatf("reference gives %h for %s case %0d, expected %h", result, family, arith_cases.size() - 1,
                            expected));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sticky bit
  // --------------------------------------------------------------------------
  // Stored sum S with its leading bit, one bit at the position under test and
  // at most one bit near the rounding point, then a last term L of exponent
  // exponent, distance places above S. Variants in order: L + S with the
  // guard bit set, L - S in the binade of L, L - S one binade lower, and L - S
  // just below a power of two.
  function automatic logic sticky_variant(input int variant, input int distance, input int position,
                                          input int exponent, output logic [31:0] stored,
                                          output logic [31:0] last);
    int near;

    near = -1;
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
    if (near > 23) begin
      return 1'b0;
    end
    stored = {1'b0, 8'(exponent - distance), 23'd0};
    if (near < 23) begin
      stored[near] = 1'b1;
    end
    if (position < 23) begin
      stored[position] = 1'b1;
    end
    return 1'b1;
  endfunction

  // (S + L) - L - 2**e(S) leaves the rounding of S + L in the upper half
  function automatic logic [15:0] sticky_result(input logic [31:0] stored, input logic [31:0] last);
    logic [31:0] sum;

    sum = fp32_add(stored, last);
    sum = fp32_add(sum, last ^ 32'h8000_0000);
    sum = fp32_add(sum, {!stored[31], stored[30:23], 23'd0});
    return fp32_to_bf16(sum);
  endfunction

  function automatic void add_sticky_case(input int distance, input int position, input logic required);
    logic [31:0] stored;
    logic [31:0] last;
    logic [31:0] without;
    int          exponent;
    logic        found;
    logic        flip;

    flip     = 1'((distance + position) % 2);
    exponent = 120 + (distance + position) % 16;
    found    = 1'b0;
    for (int variant = 0; (variant < 4) && !found; variant++) begin
      if (sticky_variant(variant, distance, position, exponent, stored, last)) begin
        without = stored;
        if (position < 23) begin
          without[position] = 1'b0;
        end
        found = sticky_result(stored, last) != sticky_result(without, last);
      end
    end
    if (required && !found) begin
      report_miss($sformatf("bench error: no sticky case for distance %0d position %0d", distance, position));
    end
    if (!found) begin
      void'(sticky_variant(3, distance, position, exponent, stored, last));
    end
    case_begin();
    case_fp32(stored);
    case_term(last[31:16]);
    case_term(last[31:16] ^ 16'h8000);
    case_term({1'b1, stored[30:23], 7'd0});
    case_end(flip);
    case_expect("sticky", sticky_result(stored ^ {flip, 31'd0}, last ^ {flip, 31'd0}));
  endfunction

  // A bit that the alignment keeps as the guard or round bit, with no bit
  // below it, leaves the sticky bit clear. The variant is one where a set
  // sticky bit would change the result, which the same chain with a lost bit
  // added below the kept one shows.
  function automatic void add_kept_case(input int distance, input int position);
    logic [31:0] stored;
    logic [31:0] last;
    logic [31:0] with_lost;
    int          exponent;
    logic        found;
    logic        flip;

    flip     = 1'((distance + position) % 2);
    exponent = 120 + (distance + position) % 16;
    found    = 1'b0;
    for (int variant = 0; (variant < 4) && !found; variant++) begin
      if (sticky_variant(variant, distance, position, exponent, stored, last)) begin
        with_lost               = stored;
        with_lost[distance - 3] = 1'b1;
        found = sticky_result(stored, last) != sticky_result(with_lost, last);
      end
    end
    if (!found) begin
      report_miss($sformatf("bench error: no kept-bit case for distance %0d position %0d", distance, position));
      return;
    end
    case_begin();
    case_fp32(stored);
    case_term(last[31:16]);
    case_term(last[31:16] ^ 16'h8000);
    case_term({1'b1, stored[30:23], 7'd0});
    case_end(flip);
    case_expect("kept-bit", sticky_result(stored ^ {flip, 31'd0}, last ^ {flip, 31'd0}));
  endfunction

  // --------------------------------------------------------------------------
  // Case table
  // --------------------------------------------------------------------------
  function automatic void build_arith_cases(output int counts [6]);
    int          start;
    int          distance;
    int          exponent;
    int          ones;
    logic [31:0] stored;
    logic        flip;

    arith_cases.delete();

    // NaN with each single payload bit as the last term, and as the first
    for (int index = 0; index < 14; index++) begin
      for (int kind = 0; kind < 4; kind++) begin
        case_begin();
        case_term((kind == 0) ? 16'h3F80 : (kind == 1) ? 16'hFF80 : (kind == 2) ? 16'h0001 : 16'h7FC0);
        case_term(nan_with_bit(index));
        case_end(1'b0);
        case_expect("NaN", 16'h7FC0);
      end
      case_begin();
      case_term(nan_with_bit(index));
      case_term(16'h3F80);
      case_term(16'h4000);
      case_end(1'b0);
      case_expect("NaN", 16'h7FC0);
    end
    counts[0] = arith_cases.size();

    // Sticky bit at each position below the round bit, for each shift, then
    // beyond the clamp at 26 places, where it cannot change the result
    start = arith_cases.size();
    for (int shift = 3; shift <= 25; shift++) begin
      for (int position = 0; position <= shift - 3; position++) begin
        add_sticky_case(shift, position, 1'b1);
      end
    end
    for (int shift = 26; shift <= 31; shift++) begin
      for (int position = 0; position <= 23; position++) begin
        add_sticky_case(shift, position, 1'b0);
      end
    end
    // Bit 22 at shifts 23 and 24 is left out, because the leading bit beside
    // it then fixes the rounding and no variant shows a sticky bit
    for (int shift = 3; shift <= 25; shift++) begin
      for (int position = shift - 2; (position < shift) && (position <= 23); position++) begin
        if ((position != 22) || (shift < 23)) begin
          add_kept_case(shift, position);
        end
      end
    end
    counts[1] = arith_cases.size() - start;

    // Each distance with the BF16 term as the smaller operand, and with the
    // stored sum as the smaller operand, added and subtracted; the operands
    // are then taken off again, which leaves the rounding error
    start = arith_cases.size();
    for (int index = 0; index < DISTANCES; index++) begin
      distance = DISTANCE_LIST[index];
      for (int sign = 0; sign < 2; sign++) begin
        exponent = (distance + 1 > 150) ? distance + 1 : 150;
        case_begin();
        case_fp32({1'b0, 8'(exponent), 23'd1});
        case_term({1'(sign), 8'(exponent - distance), 7'h41});
        case_term(bf16_power(1'b1, exponent));
        case_term({!1'(sign), 8'(exponent - distance), 7'h41});
        case_end(1'b0);

        exponent = (254 - distance < 150) ? 254 - distance : 150;
        stored   = {1'b0, 8'(exponent), 23'h40_0000};
        stored[0] = exponent > 23;
        case_begin();
        case_fp32(stored);
        case_term({1'(sign), 8'(exponent + distance), 7'h01});
        case_term({!1'(sign), 8'(exponent + distance), 7'h01});
        case_term({1'b1, 8'(exponent), 7'h40});
        case_end(1'b0);
      end
    end
    counts[2] = arith_cases.size() - start;

    // Cancellation to each leading-zero count: (2**e + 2**(e-k)) - 2**e at
    // distance 0, and 2**e - (2**e - 2**(e-k)) at distance 1
    start = arith_cases.size();
    for (int count = 1; count <= 24; count++) begin
      exponent = 130 + count % 8;
      for (int sign = 0; sign < 2; sign++) begin
        flip = 1'(sign);
        if (count <= 23) begin
          case_begin();
          case_term(bf16_power(1'b0, exponent));
          case_term(bf16_power(1'b0, exponent - count));
          case_term(bf16_power(1'b1, exponent));
          case_end(flip);
          case_expect("cancellation", bf16_power(flip, exponent - count));
        end
        case_begin();
        for (int chunk = 0; 8 * chunk < count; chunk++) begin
          ones = ((count < 8 * chunk + 8) ? count : 8 * chunk + 8) - 8 * chunk;
          case_term({1'b1, 8'(exponent - 8 * chunk - 1), 7'(((1 << (ones - 1)) - 1) << (8 - ones))});
        end
        case_term(bf16_power(1'b0, exponent));
        case_end(flip);
        case_expect("cancellation", bf16_power(flip, exponent - count));
      end
    end
    counts[3] = arith_cases.size() - start;

    // Cancellation below exponent 1, for each large exponent up to 24
    start = arith_cases.size();
    for (int biased = 1; biased <= 23; biased++) begin
      for (int count = biased; count <= ((biased + 6 < 23) ? biased + 6 : 23); count++) begin
        flip = 1'(count % 2);
        case_begin();
        case_term(bf16_power(1'b0, biased));
        case_term(bf16_power(1'b0, biased - count));
        case_term(bf16_power(1'b1, biased));
        case_end(flip);
        case_expect("subnormal", bf16_power(flip, biased - count));
      end
    end
    for (int biased = 24; biased <= 26; biased++) begin
      case_begin();
      case_term({1'b1, 8'(biased - 1), 7'h7F});
      case_term({1'b1, 8'(biased - 9), 7'h7F});
      case_term({1'b1, 8'(biased - 17), 7'h7F});
      case_term(bf16_power(1'b0, biased));
      case_end(1'b0);
      case_expect("subnormal", bf16_power(1'b0, biased - 24));
    end
    counts[4] = arith_cases.size() - start;

    // Typed-in cases
    for (int index = 0; index < HAND_CASES; index++) begin
      case_begin();
      for (int rank = 1; rank < ARITH_TERMS; rank++) begin
        case_term(HAND[index][111 - 16 * rank -: 16]);
      end
      case_end(1'b0);
      case_expect("typed-in", HAND[index][15:0]);
    end
    counts[5] = HAND_CASES;
    case_count = arith_cases.size();
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  task automatic run_arith();
    int                           counts [6];
    int                           rounds;
    int                           row;
    int                           outcome;
    logic [ARITH_TERMS-1:0][15:0] entry;
    logic [15:0]                  value;

    build_arith_cases(counts);
    rounds = (case_count + ARITH_FLITS - 1) / ARITH_FLITS;
    $display("arith: %0d cases on every lane in %0d rounds: %0d NaN, %0d sticky, %0d distance, %0d cancellation, %0d subnormal, %0d typed-in",
             case_count, rounds, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]);

    // Group of one: each NaN comes out canonical
    group_of(SINGLE_GROUP, 16'(1 << SINGLE_RANK));
    for (int round = 0; round < 2; round++) begin
      make_packet(ARITH_SLOTS + round, 1'b0, SINGLE_RANK, SINGLE_GROUP, ARITH_FLITS, VALUES_NORMAL, WRITE_EMIT);
      for (int index = 0; index < ARITH_FLITS; index++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          row   = (ARITH_FLITS * round + index + lane) % SINGLE_VALUES;
          value = (row < 14) ? nan_with_bit(row) : (row == 14) ? 16'h7FFF : 16'hFFFF;
          packet_data[index][16*lane +: 16] = value;
          if (group_of_one_result(value) != 16'h7FC0) begin
            report_miss($sformatf("reference gives %h for %h alone", group_of_one_result(value), value));
          end
        end
      end
      agg_engine_tb.driver.send_packet();
    end

    // Group of six, rounds spread over the slots and both copies
    group_of(ARITH_GROUP, 16'h003F);
    for (int round = 0; round < rounds; round++) begin
      for (int rank = 0; rank < ARITH_TERMS; rank++) begin
        outcome = (rank == 0) ? OUTCOME_WRITE : (rank == ARITH_TERMS - 1) ? ACCUMULATE_EMIT : OUTCOME_ACCUMULATE;
        make_packet(round % ARITH_SLOTS, 1'((round / ARITH_SLOTS) % 2), rank, ARITH_GROUP, ARITH_FLITS, VALUES_NORMAL,
                    outcome);
        for (int index = 0; index < ARITH_FLITS; index++) begin
          for (int lane = 0; lane < lane_count; lane++) begin
            row   = ARITH_FLITS * round + index;
            entry = arith_cases[(row + 7 * lane) % case_count];
            packet_data[index][16*lane +: 16] = entry[rank];
          end
        end
        agg_engine_tb.driver.send_packet();
      end
    end
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // A process for each run keeps the compiled bench small
  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "workload") begin
      run_workload();
      agg_engine_tb.finish_run();
    end
  end

  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "flip") begin
      run_flip();
      agg_engine_tb.finish_run();
    end
  end

  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "handover") begin
      run_handover();
      agg_engine_tb.finish_run();
    end
  end

  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "mask_change") begin
      run_mask_change();
      agg_engine_tb.finish_run();
    end
  end

  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "short_packets") begin
      run_short_packets();
      agg_engine_tb.finish_run();
    end
  end

  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "length") begin
      run_length();
      agg_engine_tb.finish_run();
    end
  end

  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "nan") begin
      run_nan();
      agg_engine_tb.finish_run();
    end
  end

  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "arith") begin
      run_arith();
      agg_engine_tb.finish_run();
    end
  end

endmodule
