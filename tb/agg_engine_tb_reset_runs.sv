// ============================================================================
// agg_engine_tb_reset_runs.sv : runs on resets of one clock domain
// ============================================================================
`timescale 1ns / 1ps

module agg_engine_tb_reset_runs;

  import agg_pkg::*;
  import agg_engine_tb_float::*;
  import agg_engine_tb_model::*;
  import agg_engine_tb_traffic::*;

  localparam logic [1:0] STATUS_LOST     = 2'b11;
  localparam int         ACCUMULATE_EMIT = OUTCOME_ACCUMULATE | OUTCOME_EMIT;
  localparam int         FAR_GROUP       = 12;
  localparam real        RING_PERIOD_NS  = 4.0;

  logic stop_loop;
  int   refill_drops;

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

  function automatic logic [31:0] frame_of(input logic [1:0] op, input logic [3:0] hop, input logic [1:0] status,
                                           input logic [7:0] address, input logic [15:0] data);
    return {op, hop, status, address, data};
  endfunction

  // One value in every lane of every flit
  task automatic send_value(input int slot, input logic parity, input int rank, input int group, input int length,
                            input int outcome, input logic [15:0] value);
    make_packet(slot, parity, rank, group, length, VALUES_NORMAL, outcome);
    for (int index = 0; index < length; index++) begin
      packet_data[index] = {LANES{value}};
    end
    agg_engine_tb.driver.send_packet();
  endtask

  task automatic expect_counter(input int counter, input logic [15:0] expected);
    logic [15:0] value;

    agg_engine_tb.ring.read_register(ADDRESS_COUNTERS + 8'(counter), value);
    agg_engine_tb.expect_value($sformatf("counter %h", ADDRESS_COUNTERS + 8'(counter)), value, expected);
  endtask

  // Not-a-member heads every four cycles, which delay register accesses. A
  // refill request lengthens one packet by that many length drops.
  task automatic run_dropped_heads();
    int length;

    stop_loop    = 1'b0;
    refill_drops = 0;
    while (!stop_loop) begin
      length       = (refill_drops > 0) ? MAX_FLITS + refill_drops : 1;
      refill_drops = 0;
      send(random_below(NUM_SLOTS), 1'b0, 0, FAR_GROUP, length, OUTCOME_ANY);
    end
  endtask

  // Length drops added while the heads run, and counted by the design
  task automatic refill_length(input int drops);
    longint target;

    target       = drops_sent[COUNTER_LENGTH] + drops;
    refill_drops = drops;
    while (drops_sent[COUNTER_LENGTH] < target) begin
      @(negedge agg_engine_tb.core_clk);
    end
    repeat (8) @(negedge agg_engine_tb.core_clk);
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================
  task automatic run_core_reset();
    logic [1:0]  status;
    logic [15:0] value;
    longint      flits;

    agg_engine_tb.setup_groups(3, 2, 3);
    group_of(3, 16'h0003);

    // Round 4 of slot 3 open on copy 0, with copy 1 closed
    for (int round = 0; round < 4; round++) begin
      send(3, round[0], 0, 3, 4, OUTCOME_WRITE);
      send(3, round[0], 1, 3, 4, ACCUMULATE_EMIT);
      quiet();
    end
    send(3, 1'b0, 0, 3, 4, OUTCOME_WRITE);
    quiet();
    check_slot(3);

    // A pulse shorter than a core cycle in mid-traffic, with the ring reading
    for (int slot = 8; slot < 20; slot++) begin
      plan_slot(slot, slot % 3);
    end
    stop_loop = 1'b0;
    fork
      agg_engine_tb.driver.run_plan(core_cycle + 1000000);
      while (!stop_loop) begin
        agg_engine_tb.ring.access(RING_OP_READ, 8'h00, 16'h0000, status, value);
      end
      begin
        repeat (400) @(posedge agg_engine_tb.core_clk);
        #(agg_engine_tb.period_ns * 0.3);
        agg_engine_tb.driver.stop  = 1'b1;
        agg_engine_tb.driver.abort = 1'b1;
        agg_engine_tb.core_reset_pulse(0.4);
        agg_engine_tb.wait_core_ready();
        stop_loop = 1'b1;
      end
    join
    agg_engine_tb.driver.abort = 1'b0;
    quiet();
    check_slot(3);
    for (int group = 0; group < 4; group++) begin
      check(8'(group));
    end
    agg_engine_tb.write_masks();

    // A long reset with a flit waiting at the ingress and frames on the ring
    agg_engine_tb.between_edges();
    agg_engine_tb.core_rst_n = 1'b0;
    fork
      send(1, 1'b0, 2, 7, 1, OUTCOME_MEMBER);
      begin
        agg_engine_tb.ring.wait_edges(8);
        agg_engine_tb.ring.inject(frame_of(RING_OP_READ, 4'd1, RING_STATUS_DONE, 8'h05, 16'h0000), 1'b1,
                                  frame_of(RING_OP_RESPONSE, 4'd14, RING_STATUS_DONE, 8'h05, 16'h0000));
        agg_engine_tb.ring.inject(frame_of(RING_OP_RESPONSE, 4'd6, RING_STATUS_DONE, 8'h06, 16'h0000), 1'b1,
                                  frame_of(RING_OP_RESPONSE, 4'd2, RING_STATUS_DONE, 8'h06, 16'h0000));
        agg_engine_tb.ring.try_access(RING_OP_WRITE, 8'h07, 16'h1111, status, value);
        agg_engine_tb.expect_value("status of a write during the core reset", status, RING_STATUS_IN_RESET);
      end
      begin
        #(100.0 * agg_engine_tb.period_ns);
        agg_engine_tb.core_rst_n = 1'b1;
        agg_engine_tb.wait_core_ready();
        write(8'h00, plan_mask[0]);
      end
    join
    agg_engine_tb.expect_value("first transfer after the reset", agg_engine_tb.monitor.first_transfer_edge,
                               agg_engine_tb.monitor.ready_rise_edge + 1);
    quiet();
    check(8'h00);
    check(8'h07);
    check(ADDRESS_COUNTERS + 8'(OUTCOME_MEMBER));
    agg_engine_tb.write_masks();

    // Reset asserted in the cycle after a transfer, with in_valid held high
    for (int slot = 8; slot < 20; slot++) begin
      plan_slot(slot, slot % 3);
    end
    fork
      agg_engine_tb.driver.run_plan(core_cycle + 1000000);
      begin
        repeat (200) @(posedge agg_engine_tb.core_clk);
        do begin
          @(posedge agg_engine_tb.core_clk);
          #(agg_engine_tb.period_ns * 0.25);
        end while (last_transfer_edge != core_cycle);
        agg_engine_tb.driver.stop  = 1'b1;
        agg_engine_tb.driver.abort = 1'b1;
        agg_engine_tb.core_rst_n   = 1'b0;
        flits = flits_taken;
        repeat (3) @(negedge agg_engine_tb.core_clk);
        agg_engine_tb.expect_value("flits taken after the reset asserted", flits_taken - flits, 0);
        #(10.0 * agg_engine_tb.period_ns);
        agg_engine_tb.core_rst_n = 1'b1;
        agg_engine_tb.wait_core_ready();
      end
    join
    agg_engine_tb.driver.abort = 1'b0;

    // Senders start again at parity 0, so slot 3 needs no late copy rule
    agg_engine_tb.write_masks();
    check_slot(3);
    send(3, 1'b0, 0, 3, 4, OUTCOME_WRITE);
    send(3, 1'b0, 1, 3, 4, ACCUMULATE_EMIT);
    quiet();
    send(3, 1'b1, 1, 3, 4, OUTCOME_WRITE);
    send(3, 1'b1, 0, 3, 4, ACCUMULATE_EMIT);
    for (int slot = 8; slot < 20; slot++) begin
      plan_slot(slot, slot % 3);
    end
    agg_engine_tb.driver.run_plan(core_cycle + 1000);
    quiet();

    // Mask written again while a late packet from before the reset is still
    // in flight: the late packet opens round 1, which then mixes two rounds
    send_value(5, 1'b0, 0, 3, 4, OUTCOME_WRITE, 16'h3F80);
    send_value(5, 1'b0, 1, 3, 4, ACCUMULATE_EMIT, 16'h4000);
    quiet();
    agg_engine_tb.expect_value("round 0 before the reset", fp32_to_bf16(row_sum[0][5][0][0]), 16'h4040);
    send(6, 1'b0, 5, 3, 1, OUTCOME_MEMBER);
    quiet();
    agg_engine_tb.between_edges();
    agg_engine_tb.core_reset_pulse(0.4);
    agg_engine_tb.wait_core_ready();

    // First access after the reset: a read-and-clear of a counter that the
    // reset cleared
    check(ADDRESS_CLEARING + 8'(OUTCOME_MEMBER));
    send_value(5, 1'b0, 0, 3, 4, OUTCOME_MEMBER, 16'h3F80);
    quiet();
    expect_counter(OUTCOME_MEMBER, 16'd1);
    check(ADDRESS_CLEARING + 8'(OUTCOME_MEMBER));
    check(ADDRESS_COUNTERS + 8'(OUTCOME_MEMBER));
    group_of(3, 16'h0003);
    send_value(5, 1'b0, 0, 3, 4, OUTCOME_WRITE, 16'h3F80);
    send_value(5, 1'b0, 1, 3, 4, ACCUMULATE_EMIT, 16'h4040);
    quiet();
    agg_engine_tb.expect_value("round 1 mixed with round 0", fp32_to_bf16(row_sum[0][5][0][0]), 16'h4080);
    send_value(5, 1'b0, 0, 3, 4, OUTCOME_CLOSED, 16'h4040);
    quiet();
    expect_counter(OUTCOME_CLOSED, 16'd1);
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // Ring reset alone
  // ==========================================================================
  task automatic run_ring_reset();
    logic [1:0]  status;
    logic [15:0] value;

    agg_engine_tb.setup_groups(4, 2, 4);
    group_of(9, 16'h0101);
    for (int slot = 0; slot < 12; slot++) begin
      plan_slot(slot, slot % 4);
    end
    fork
      agg_engine_tb.driver.run_plan(core_cycle + 1000000);
      begin
        repeat (200) @(posedge agg_engine_tb.core_clk);

        // Reset while a read waits for its answer, with frames sent during it
        fork
          agg_engine_tb.ring.access(RING_OP_READ, 8'h01, 16'h0000, status, value);
          begin
            @(agg_engine_tb.ring.frame_sampled);
            #(6.3);
            agg_engine_tb.ring_rst_n = 1'b0;
            #(2.1);
            agg_engine_tb.ring.send_frame(frame_of(RING_OP_WRITE, 4'd0, RING_STATUS_DONE, 8'h09, 16'hFFFF));
            agg_engine_tb.ring.send_frame(frame_of(RING_OP_READ, 4'd1, RING_STATUS_DONE, 8'h01, 16'h0000));
            #(5.3);
            agg_engine_tb.ring_rst_n = 1'b1;
          end
        join
        if ((status == RING_STATUS_DONE) && (value != group_mask[1])) begin
          report_miss($sformatf("read cut by the ring reset gave %h", value));
        end

        // First access in the first cycle the master may send, masks kept
        agg_engine_tb.ring.read_register(8'h09, value);
        agg_engine_tb.expect_value("mask 9 after frames sent in the ring reset", value, 16'h0101);
        for (int group = 0; group < 4; group++) begin
          check(8'(group));
        end

        // Reset one ring cycle after a write is taken
        fork
          agg_engine_tb.ring.access(RING_OP_WRITE, 8'h09, 16'h0F0F, status, value);
          begin
            @(agg_engine_tb.ring.frame_sampled);
            #(RING_PERIOD_NS + 0.9);
            agg_engine_tb.ring_reset_pulse(1.1);
          end
        join
        agg_engine_tb.expect_value("status of a write cut by the ring reset", status, STATUS_LOST);
        agg_engine_tb.ring.read_register(8'h09, value);
        if ((value != 16'h0101) && (value != 16'h0F0F)) begin
          report_miss($sformatf("mask 9 is %h after a write cut by the ring reset", value));
        end
        register_write(8'h09, value);
        agg_engine_tb.driver.stop = 1'b1;
      end
    join

    // Ring reset at rest
    quiet();
    agg_engine_tb.ring.wait_quiet();
    agg_engine_tb.between_edges();
    agg_engine_tb.ring_reset_pulse(9.3);
    for (int group = 0; group < 4; group++) begin
      check(8'(group));
    end
    check(8'h09);

    // Both resets at rest, the ring released first. The core reset clears
    // the masks, and each port follows the reset of its own clock.
    agg_engine_tb.between_edges();
    agg_engine_tb.core_rst_n = 1'b0;
    #(1.9);
    agg_engine_tb.ring_rst_n = 1'b0;
    #(30.0);
    agg_engine_tb.ring_rst_n = 1'b1;
    #(7.3);
    agg_engine_tb.core_rst_n = 1'b1;
    agg_engine_tb.wait_core_ready();
    check(8'h09);
    agg_engine_tb.check_state();
    agg_engine_tb.write_masks();

    // Both resets in mid-traffic with a mask write in flight, the core
    // released first. The write has the outcome of the core reset alone, so
    // mask 9 reads 0 whether or not it was applied.
    for (int slot = 0; slot < 12; slot++) begin
      plan_slot(slot, slot % 4);
    end
    fork
      agg_engine_tb.driver.run_plan(core_cycle + 1000000);
      begin
        repeat (150) @(posedge agg_engine_tb.core_clk);
        fork
          agg_engine_tb.ring.access(RING_OP_WRITE, 8'h09, 16'h3C3C, status, value);
          begin
            @(agg_engine_tb.ring.frame_sampled);
            #(2.7);
            agg_engine_tb.driver.stop  = 1'b1;
            agg_engine_tb.driver.abort = 1'b1;
            agg_engine_tb.core_rst_n   = 1'b0;
            #(0.9);
            agg_engine_tb.ring_rst_n = 1'b0;
            #(6.1);
            agg_engine_tb.core_rst_n = 1'b1;
            #(3.3);
            agg_engine_tb.ring_rst_n = 1'b1;
          end
        join
        agg_engine_tb.expect_value("status of a write cut by both resets", status, STATUS_LOST);
        agg_engine_tb.wait_core_ready();
      end
    join
    agg_engine_tb.driver.abort = 1'b0;
    check(8'h09);
    agg_engine_tb.write_masks();

    // Traffic again, from parity 0
    for (int slot = 0; slot < 12; slot++) begin
      plan_slot(slot, slot % 4);
    end
    agg_engine_tb.driver.run_plan(core_cycle + 600);
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // Each reset alone in each phase of a ring access
  // ==========================================================================
  // Offsets count from the edge that takes the access. Steps are fine over
  // the first 10 ns, where the core copies the access and waits for a cycle
  // without a head. With these values no reset pin changes on an edge of
  // either clock.
  function automatic real next_offset(input real offset);
    if (offset < 1.0) begin
      return 1.05;
    end
    if (offset < 9.7) begin
      return offset + 0.15;
    end
    return offset + 1.1;
  endfunction

  // Starts a trial a few core cycles after a head, so that over the trials
  // the core copies the access both beside heads and between them
  task automatic after_head(input int delay);
    longint head;

    head = last_head_edge;
    while (last_head_edge == head) begin
      @(negedge agg_engine_tb.core_clk);
    end
    repeat (delay) @(negedge agg_engine_tb.core_clk);
  endtask

  task automatic run_handshake_reset();
    realtime     span;
    real         offset;
    logic [1:0]  status;
    logic [15:0] value;
    logic [15:0] previous_value;
    logic [15:0] pattern;
    logic [15:0] count;
    logic [15:0] rest;
    int          busy;
    int          trial;
    int          tally [4];

    group_of(1, 16'h0003);
    plan_min_length = 1;
    plan_max_length = 4;
    for (int slot = 0; slot < 4; slot++) begin
      plan_slot(slot, 1);
    end
    fork
      agg_engine_tb.driver.run_plan(core_cycle + 1000000);
    join_none

    // Undisturbed write, for the span of the sweeps
    write(8'h09, 16'h0001);
    span = $realtime - agg_engine_tb.ring.sampled_time;
    $display("handshake_reset: a write is answered %0.1f ns after it is taken", span);

    // Ring reset alone, with heads of traffic delaying the accesses
    foreach (tally[index]) begin
      tally[index] = 0;
    end
    trial  = 0;
    offset = 0.65;
    while (offset < span + 6.0) begin
      agg_engine_tb.ring.wait_edges(10);
      after_head(trial % 4);
      previous_value = group_mask[9];
      pattern        = previous_value + 16'h0111;
      busy           = agg_engine_tb.ring.busy_answers;
      fork
        agg_engine_tb.ring.access(RING_OP_WRITE, 8'h09, pattern, status, value);
        begin
          @(agg_engine_tb.ring.frame_sampled);
          #(offset - ($realtime - agg_engine_tb.ring.sampled_time));
          agg_engine_tb.ring_reset_pulse(trial[0] ? 1.37 : 5.13);
        end
      join
      agg_engine_tb.expect_value("busy answers to a sweep write", agg_engine_tb.ring.busy_answers - busy, 0);
      agg_engine_tb.ring.read_register(8'h09, value);
      if ((status == RING_STATUS_DONE) || (offset >= 8.0)) begin
        if (value != pattern) begin
          report_miss($sformatf("ring reset %0.1f ns after the take: mask 9 is %h, expected %h", offset, value,
                                pattern));
        end
      end else if ((value != previous_value) && (value != pattern)) begin
        report_miss($sformatf("ring reset %0.1f ns after the take: mask 9 is %h", offset, value));
      end
      tally[(status == RING_STATUS_DONE) ? 0 : (value == pattern) ? 1 : 2]++;
      register_write(8'h09, value);
      trial++;
      offset = next_offset(offset);
    end
    $display("handshake_reset: ring reset in %0d writes: %0d answered, %0d applied, %0d not applied", trial,
             tally[0], tally[1], tally[2]);
    if ((tally[0] == 0) || (tally[1] == 0)) begin
      report_miss("ring reset sweep did not reach every phase");
    end

    // Core reset alone; masks are cleared, so the traffic is dropped heads
    agg_engine_tb.driver.stop = 1'b1;
    quiet();
    fork
      run_dropped_heads();
    join_none
    foreach (tally[index]) begin
      tally[index] = 0;
    end
    trial  = 0;
    offset = 0.65;
    while (offset < span + 10.0) begin
      for (int read = 0; read < 2; read++) begin
        agg_engine_tb.ring.wait_edges(10);
        pattern = 16'h5A00 | 16'(trial);
        if (read == 1) begin
          write(8'h09, pattern);
          agg_engine_tb.ring.wait_edges(10);
        end
        after_head((trial + read) % 4);
        fork
          agg_engine_tb.ring.try_access((read == 1) ? RING_OP_READ : RING_OP_WRITE, 8'h09, pattern, status, value);
          begin
            @(agg_engine_tb.ring.frame_sampled);
            #(offset - ($realtime - agg_engine_tb.ring.sampled_time));
            agg_engine_tb.core_reset_pulse(0.5 + 0.9 * real'(trial % 4));
          end
        join
        if ((status != RING_STATUS_DONE) && (status != RING_STATUS_IN_RESET)) begin
          report_miss($sformatf("core reset %0.1f ns after the take: status %b", offset, status));
        end
        if ((read == 1) && (status == RING_STATUS_DONE) && (value != pattern)) begin
          report_miss($sformatf("read done across a core reset gave %h, expected %h", value, pattern));
        end
        if ((offset < 1.0) && (status == RING_STATUS_DONE)) begin
          report_miss($sformatf("access done although the core reset came %0.1f ns after the take", offset));
        end
        if ((offset > span + 8.0) && (status != RING_STATUS_DONE)) begin
          report_miss($sformatf("access answered %b although the core reset came after it", status));
        end
        tally[(status == RING_STATUS_DONE) ? 2 * read : 2 * read + 1]++;

        // First access after the reset, which must not find the write replayed
        agg_engine_tb.wait_core_ready();
        check(8'h09);
      end
      trial++;
      offset = next_offset(offset);
    end
    $display("handshake_reset: core reset in %0d writes: %0d done, %0d in reset; in %0d reads: %0d done, %0d in reset",
             trial, tally[0], tally[1], trial, tally[2], tally[3]);
    foreach (tally[index]) begin
      if (tally[index] == 0) begin
        report_miss("core reset sweep did not reach every phase");
      end
    end

    // Ring reset alone on read-and-clears of the length counter, refilled
    // before each trial. A reset in any phase after the take leaves the
    // counter cleared, whether or not the answer arrives. Without an access
    // the reset leaves the count.
    refill_length(3);
    agg_engine_tb.between_edges();
    agg_engine_tb.ring_reset_pulse(5.13);
    check(ADDRESS_COUNTERS + 8'(COUNTER_LENGTH));
    foreach (tally[index]) begin
      tally[index] = 0;
    end
    trial  = 0;
    offset = 0.65;
    while (offset < span + 6.0) begin
      agg_engine_tb.ring.wait_edges(10);
      refill_length(1 + trial % 7);
      count = drop_counter[COUNTER_LENGTH];
      after_head(trial % 4);
      busy = agg_engine_tb.ring.busy_answers;
      fork
        agg_engine_tb.ring.access(RING_OP_READ, ADDRESS_CLEARING + 8'(COUNTER_LENGTH), 16'h0000, status, value);
        begin
          @(agg_engine_tb.ring.frame_sampled);
          #(offset - ($realtime - agg_engine_tb.ring.sampled_time));
          agg_engine_tb.ring_reset_pulse(trial[0] ? 1.37 : 5.13);
        end
      join
      agg_engine_tb.expect_value("busy answers to a sweep read-and-clear", agg_engine_tb.ring.busy_answers - busy, 0);
      agg_engine_tb.ring.read_register(ADDRESS_COUNTERS + 8'(COUNTER_LENGTH), rest);
      if ((status == RING_STATUS_DONE) && (value != count)) begin
        report_miss($sformatf("ring reset %0.1f ns after the take: read-and-clear gave %h, expected %h", offset,
                              value, count));
      end
      if (rest != 16'h0000) begin
        report_miss($sformatf("ring reset %0.1f ns after the take: length counter left at %h", offset, rest));
      end
      tally[(status == RING_STATUS_DONE) ? 0 : (rest == 16'h0000) ? 1 : 2]++;
      drop_counter[COUNTER_LENGTH] = rest;
      trial++;
      offset = next_offset(offset);
    end
    $display("handshake_reset: ring reset in %0d read-and-clears: %0d answered, %0d cleared, %0d not cleared", trial,
             tally[0], tally[1], tally[2]);
    if ((tally[0] == 0) || (tally[1] == 0)) begin
      report_miss("read-and-clear sweep did not reach every phase");
    end
    stop_loop = 1'b1;
    quiet();
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // A process for each run keeps the compiled bench small
  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "core_reset") begin
      run_core_reset();
      agg_engine_tb.finish_run();
    end
  end

  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "ring_reset") begin
      run_ring_reset();
      agg_engine_tb.finish_run();
    end
  end

  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "handshake_reset") begin
      run_handshake_reset();
      agg_engine_tb.finish_run();
    end
  end

endmodule
