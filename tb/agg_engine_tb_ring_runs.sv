// ============================================================================
// agg_engine_tb_ring_runs.sv : runs on ring frames and the register map
// ============================================================================
`timescale 1ns / 1ps

module agg_engine_tb_ring_runs;

  import agg_pkg::*;
  import agg_engine_tb_model::*;
  import agg_engine_tb_traffic::*;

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

  task automatic check_slot(input int slot);
    check(ADDRESS_CLOSED + 8'(slot));
    check(ADDRESS_BITMAP + 8'(slot));
    check(ADDRESS_BITMAP + 8'd64 + 8'(slot));
  endtask

  function automatic logic [31:0] frame_of(input logic [1:0] op, input logic [3:0] hop, input logic [1:0] status,
                                           input logic [7:0] address, input logic [15:0] data);
    return {op, hop, status, address, data};
  endfunction

  // ==========================================================================
  // Ring
  // ==========================================================================
  task automatic run_ring();
    logic [15:0][7:0]  addresses;
    logic [15:0][15:0] values;
    logic [15:0][1:0]  statuses;
    logic [15:0]       remaining;
    logic [1:0]        status;
    logic [15:0]       value;
    int                count;
    int                bursts;
    int                taken;
    logic [15:0]       rest;
    longint            start_counts [NUM_COUNTERS];
    longint            cleared [NUM_COUNTERS];
    int                clears;
    longint            limit;

    // All 16 masks on consecutive ring cycles, repeated until each is done.
    // The node may see the core in reset for a few cycles after in_ready rises.
    agg_engine_tb.ring.wait_edges(8);
    for (int group = 0; group < NUM_GROUPS; group++) begin
      plan_mask[group] = '0;
      while ($countones(plan_mask[group]) < 3) begin
        plan_mask[group][random_below(NUM_RANKS)] = 1'b1;
      end
    end
    remaining = '1;
    bursts    = 0;
    while ((remaining != '0) && (bursts < 40)) begin
      count = 0;
      for (int group = 0; group < NUM_GROUPS; group++) begin
        if (remaining[group]) begin
          addresses[count] = 8'(group);
          values[count]    = plan_mask[group];
          count++;
        end
      end
      agg_engine_tb.ring.burst_write(count, addresses, values, statuses);
      taken = 0;
      for (int index = 0; index < count; index++) begin
        if (statuses[index] == RING_STATUS_DONE) begin
          taken++;
          register_write(addresses[index], values[index]);
          remaining[addresses[index][3:0]] = 1'b0;
        end else if (statuses[index] != RING_STATUS_BUSY) begin
          report_miss($sformatf("burst frame for %h answered with status %b", addresses[index], statuses[index]));
        end
      end
      if ((taken > 1) || ((bursts == 0) && ((taken != 1) || (statuses[0] != RING_STATUS_DONE)))) begin
        report_miss($sformatf("burst %0d of %0d frames had %0d taken", bursts, count, taken));
      end
      bursts++;
    end
    $display("ring: 16 masks written in %0d bursts", bursts);
    for (int group = 0; group < group_count; group++) begin
      check(8'(group));
    end

    // Traffic that leaves counters, closed flags and open bitmaps. Over its
    // first 1000 cycles the counters are read and cleared at 0x20 + i, and
    // the counts returned and the count left must add up to the drops sent.
    plan_late_percent      = 20;
    plan_duplicate_percent = 20;
    for (int slot = 0; slot < NUM_GROUPS; slot++) begin
      plan_slot(slot, slot);
    end
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      start_counts[counter] = longint'(drop_counter[counter]) - drops_sent[counter];
      cleared[counter]      = 0;
    end
    clears = 0;
    limit  = core_cycle + 1000;
    fork
      agg_engine_tb.driver.run_plan(core_cycle + 1000000);
      begin
        repeat (1500) @(negedge agg_engine_tb.core_clk);
        agg_engine_tb.driver.stop = 1'b1;
      end
      begin
        repeat (20) @(negedge agg_engine_tb.core_clk);
        while (core_cycle < limit) begin
          agg_engine_tb.ring.read_register(ADDRESS_CLEARING + 8'(clears % NUM_COUNTERS), value);
          cleared[clears % NUM_COUNTERS] += longint'(value);
          clears++;
        end
      end
    join
    send(20, 1'b0, pick_rank(~plan_mask[0]), 0, 9, OUTCOME_MEMBER);
    quiet();
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      agg_engine_tb.ring.read_register(ADDRESS_COUNTERS + 8'(counter), rest);
      agg_engine_tb.expect_value($sformatf("counts of counter %0d read and cleared in traffic and left", counter),
                                 cleared[counter] + longint'(rest), start_counts[counter] + drops_sent[counter]);
      drop_counter[counter] = rest;
    end
    $display("ring: %0d read-and-clears in traffic returned %0d closed and %0d duplicate drops", clears,
             cleared[OUTCOME_CLOSED], cleared[OUTCOME_DUPLICATE]);
    if ((cleared[OUTCOME_CLOSED] == 0) || (cleared[OUTCOME_DUPLICATE] == 0)) begin
      report_miss("read-and-clears in traffic returned no count of some counter");
    end
    run_clear_on_increment();

    // Every address but the read-and-clear view, then writes that must change
    // nothing (0x1F and 0x20 to 0x24 among them), then the same reads again
    for (int address = 0; address < 256; address++) begin
      if (!is_clearing(8'(address))) begin
        check(8'(address));
      end
    end
    for (int address = 8'h11; address < 256; address++) begin
      if ((address < ADDRESS_COUNTERS) ||
          ((address >= ADDRESS_COUNTERS + NUM_COUNTERS) && (address < ADDRESS_CLOSED)) ||
          ((address >= ADDRESS_CLOSED) && (address % 3 == 0))) begin
        write(8'(address), 16'hFFFF);
      end
    end
    write(ADDRESS_SLOT_CLEAR, 16'h003F);
    write(ADDRESS_SLOT_CLEAR, 16'(NUM_SLOTS));
    for (int address = 0; address < 256; address++) begin
      if (!is_clearing(8'(address))) begin
        check(8'(address));
      end
    end

    // Read-and-clear view: the count, then 0 in both views
    for (int counter = 0; counter < counter_count; counter++) begin
      if ((counter != OUTCOME_RANGE) && (drop_counter[counter] == '0)) begin
        report_miss($sformatf("counter %0d holds no count for the read-and-clear", counter));
      end
      check(ADDRESS_CLEARING + 8'(counter));
      check(ADDRESS_COUNTERS + 8'(counter));
      check(ADDRESS_CLEARING + 8'(counter));
    end
    count_again();

    // Counters cleared by a write of any data
    for (int counter = 0; counter < counter_count; counter++) begin
      if ((counter != OUTCOME_RANGE) && (drop_counter[counter] == '0)) begin
        report_miss($sformatf("counter %0d never counted in the ring run", counter));
      end
      write(ADDRESS_COUNTERS + 8'(counter), 16'(next_random()));
      check(ADDRESS_COUNTERS + 8'(counter));
    end

    // Slot clear with the upper data bits set
    for (int slot = 0; slot < group_count; slot++) begin
      if ((slot_bitmap[0][slot] != '0) || (slot_bitmap[1][slot] != '0)) begin
        write(ADDRESS_SLOT_CLEAR, 16'hFFC0 | 16'(slot));
        check_slot(slot);
        break;
      end
    end

    // Hop counts: a response passes decremented, a write or read with hop
    // count 1 passes to engine 1, one that no node takes comes back, and
    // operation 00 is discarded
    agg_engine_tb.ring.inject(frame_of(RING_OP_RESPONSE, 4'd0, RING_STATUS_DONE, 8'h55, 16'h1234), 1'b1,
                              frame_of(RING_OP_RESPONSE, 4'd12, RING_STATUS_DONE, 8'h55, 16'h1234));
    agg_engine_tb.ring.inject(frame_of(RING_OP_RESPONSE, 4'd7, RING_STATUS_BUSY, 8'h02, 16'h0000), 1'b1,
                              frame_of(RING_OP_RESPONSE, 4'd3, RING_STATUS_BUSY, 8'h02, 16'h0000));
    agg_engine_tb.ring.inject(frame_of(RING_OP_READ, 4'd1, RING_STATUS_DONE, 8'h02, 16'h0000), 1'b1,
                              frame_of(RING_OP_RESPONSE, 4'd14, RING_STATUS_DONE, 8'h02, 16'h0000));
    agg_engine_tb.ring.inject(frame_of(RING_OP_WRITE, 4'd1, RING_STATUS_DONE, 8'h03, 16'hDEAD), 1'b1,
                              frame_of(RING_OP_RESPONSE, 4'd14, RING_STATUS_DONE, 8'h03, 16'h0000));
    agg_engine_tb.ring.inject(frame_of(RING_OP_WRITE, 4'd5, RING_STATUS_DONE, 8'h04, 16'hDEAD), 1'b1,
                              frame_of(RING_OP_WRITE, 4'd1, RING_STATUS_DONE, 8'h04, 16'hDEAD));
    agg_engine_tb.ring.inject(frame_of(2'b00, 4'd0, RING_STATUS_DONE, 8'h04, 16'hBEEF), 1'b0, '0);
    agg_engine_tb.ring.inject(frame_of(2'b00, 4'd3, RING_STATUS_DONE, 8'h04, 16'hBEEF), 1'b0, '0);
    agg_engine_tb.ring.wait_quiet();
    for (int group = 2; group < 5; group++) begin
      check(8'(group));
    end

    // Forwarded frames keep their slots while the done answer waits
    fork
      agg_engine_tb.ring.access(RING_OP_READ, 8'h05, 16'h0000, status, value);
      begin
        @(agg_engine_tb.ring.frame_sampled);
        for (int index = 0; index < 24; index++) begin
          agg_engine_tb.ring.inject(frame_of(RING_OP_RESPONSE, 4'd9, RING_STATUS_DONE, 8'(index), 16'(index)), 1'b1,
                                    frame_of(RING_OP_RESPONSE, 4'd5, RING_STATUS_DONE, 8'(index), 16'(index)));
        end
      end
    join
    agg_engine_tb.expect_value("status of the read behind forwarded frames", status, RING_STATUS_DONE);
    agg_engine_tb.expect_value("mask 5 read behind forwarded frames", value, group_mask[5]);
    agg_engine_tb.ring.wait_quiet();
    agg_engine_tb.expect_value("core-in-reset answers without a core reset", agg_engine_tb.ring.reset_answers, 0);
    run_clear_sweep();
    agg_engine_tb.check_state();
  endtask

  // ==========================================================================
  // Read-and-clear against an increment
  // ==========================================================================
  // A long packet adds a length drop in every cycle from its ninth flit, so
  // a read-and-clear applied in mid-packet meets an increment on its edge.
  // The count returned and the count left must then add up to every drop.
  localparam int LONG_DROPS = 400;

  task automatic run_clear_on_increment();
    longint      start;
    logic [15:0] count;
    logic [15:0] previous;
    logic [15:0] rest;

    previous = drop_counter[COUNTER_LENGTH];
    start  = drops_sent[COUNTER_LENGTH];
    fork
      agg_engine_tb.driver.send_long_packet(MAX_FLITS + LONG_DROPS, 20, 1'b0, pick_rank(~plan_mask[0]), 0);
      begin
        while (drops_sent[COUNTER_LENGTH] < start + 20) begin
          @(negedge agg_engine_tb.core_clk);
        end
        agg_engine_tb.ring.read_register(ADDRESS_CLEARING + 8'(COUNTER_LENGTH), count);
        if (drops_sent[COUNTER_LENGTH] >= start + LONG_DROPS) begin
          report_miss("read-and-clear of the length counter answered after the long packet");
        end
      end
    join
    quiet();
    agg_engine_tb.ring.read_register(ADDRESS_COUNTERS + 8'(COUNTER_LENGTH), rest);
    $display("ring: read-and-clear in a long packet returned %0d length drops and left %0d", count, rest);
    agg_engine_tb.expect_value("length drops read and cleared in a long packet and left", longint'(count) + rest,
                               previous + LONG_DROPS);
    if ((count <= previous) || (rest == 0)) begin
      report_miss("read-and-clear of the length counter not applied in mid-packet");
    end
    drop_counter[COUNTER_LENGTH] = rest;
  endtask

  // One drop of each reason that traffic gives, on slots that it left
  // closed or open, and one length drop
  task automatic count_again();
    int found;

    found = 0;
    for (int slot = 0; (slot < NUM_GROUPS) && (found == 0); slot++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (slot_closed[copy][slot]) begin
          send(slot, copy[0], pick_rank(group_mask[slot]), slot, 4, OUTCOME_CLOSED);
          found = 1;
          break;
        end
      end
    end
    for (int slot = 0; (slot < NUM_GROUPS) && (found == 1); slot++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (!slot_closed[copy][slot] && (slot_bitmap[copy][slot] != '0)) begin
          send(slot, copy[0], pick_rank(slot_bitmap[copy][slot]), slot, 4, OUTCOME_DUPLICATE);
          found = 2;
          break;
        end
      end
    end
    if (found != 2) begin
      report_miss("bench error: traffic left no closed copy or no open bitmap");
    end
    send(20, 1'b0, pick_rank(~plan_mask[0]), 0, 9, OUTCOME_MEMBER);
    quiet();
  endtask

  // ==========================================================================
  // Slot clear against the head that completes a round
  // ==========================================================================
  // The clear is swept over the head of rank 0 one core cycle at a time. The
  // reference applies the clear only when its answer arrives, which can be
  // after the design applied it, so the result is optional here and the slot
  // is read back. Only the two serial orders are accepted: clear first (no
  // result, rank 0's packet is a write) or head first (one result, and the
  // clear leaves the slot empty).
  localparam int SWEEP_SLOT   = 27;
  localparam int SWEEP_GROUP  = 13;
  localparam int SWEEP_DELAYS = 24;

  task automatic run_clear_sweep();
    longint      results;
    logic [15:0] bitmap;
    logic [15:0] closed;
    int          orders [2];

    write(8'(SWEEP_GROUP), 16'h0003);
    orders[0] = 0;
    orders[1] = 0;
    for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
      send(SWEEP_SLOT, 1'b1, 1, SWEEP_GROUP, 1, OUTCOME_WRITE);
      results = result_flits_seen;
      fork
        write(ADDRESS_SLOT_CLEAR, 16'(SWEEP_SLOT));
        begin
          repeat (delay) @(negedge agg_engine_tb.core_clk);
          send(SWEEP_SLOT, 1'b1, 0, SWEEP_GROUP, 1, OUTCOME_ANY);
          foreach (expected_results[index]) begin
            expected_results[index].optional = 1'b1;
          end
        end
      join
      quiet();
      agg_engine_tb.ring.read_register(ADDRESS_BITMAP + 8'd64 + 8'(SWEEP_SLOT), bitmap);
      agg_engine_tb.ring.read_register(ADDRESS_CLOSED + 8'(SWEEP_SLOT), closed);
      if ((result_flits_seen == results) && (bitmap == 16'h0001) && (closed == 16'h0000)) begin
        orders[0]++;
      end else if ((result_flits_seen == results + 1) && (bitmap == 16'h0000) && (closed == 16'h0000)) begin
        orders[1]++;
      end else begin
        report_miss($sformatf("clear %0d cycles from the head: %0d result flits, bitmap %h, closed %h", delay,
                              result_flits_seen - results, bitmap, closed));
      end
      slot_bitmap[1][SWEEP_SLOT] = bitmap;
      slot_closed[0][SWEEP_SLOT] = closed[0];
      slot_closed[1][SWEEP_SLOT] = closed[1];
      write(ADDRESS_SLOT_CLEAR, 16'(SWEEP_SLOT));
    end
    $display("ring: slot clear against a head in %0d trials: %0d clear first, %0d head first", SWEEP_DELAYS,
             orders[0], orders[1]);
    if ((orders[0] == 0) || (orders[1] == 0)) begin
      report_miss("slot clear sweep did not reach both orders");
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // The run has a process of its own, which keeps the compiled bench small
  initial begin
    wait (agg_engine_tb.run_started === 1'b1);
    if (agg_engine_tb.test_name == "ring") begin
      run_ring();
      agg_engine_tb.finish_run();
    end
  end

endmodule
