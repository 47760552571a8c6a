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
    int   lengths [6] = '{2, 1, 2, 3, 1, 3};
    logic parity;
    int   outcome;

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
  task automatic run_length();
    int          results;
    logic [15:0] value;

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

endmodule
