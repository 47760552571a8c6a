// ============================================================================
// agg_engine_tb_traffic.sv : packets and round schedules of the senders
// ============================================================================
`timescale 1ns / 1ps

package agg_engine_tb_traffic;

  import agg_pkg::*;
  import agg_engine_tb_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int MAX_PACKET     = 16;
  localparam int VALUES_NORMAL  = 0;
  localparam int VALUES_SPECIAL = 1;

  // A round may start once the previous result has left, with some margin
  localparam int RESULT_MARGIN = LATENCY + 6;

  localparam logic [15:0] SPECIAL_VALUES [16] = '{
    16'hFFC1, 16'h7F81, 16'h7FC0, 16'h7F80, 16'hFF80, 16'h0000, 16'h8000, 16'h0001,
    16'h807F, 16'h7F7F, 16'hFF7F, 16'h3F80, 16'hBF80, 16'h0080, 16'h3F81, 16'hC2F7
  };

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own generator, so that every simulator sees the same stimulus
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic void random_seed(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int step = 0; step < 4; step++) begin
      void'(next_random());
    end
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // Mostly normal values of moderate size, so that sums cancel and round
  function automatic logic [15:0] random_bf16(input int kind);
    logic [31:0] draw;

    draw = next_random();
    if (kind == VALUES_SPECIAL) begin
      return (draw[7:4] == 4'd0) ? draw[31:16] : SPECIAL_VALUES[draw[3:0]];
    end
    if (draw[7:0] == 8'd0) begin
      return {draw[8], 15'd0};
    end
    if (draw[7:0] == 8'd1) begin
      return {draw[8], 8'd0, draw[22:16]};
    end
    return {draw[8], 8'(112 + (draw[31:24] % 8'd31)), draw[22:16]};
  endfunction

  function automatic logic [FLIT_BITS-1:0] random_flit(input int kind);
    logic [FLIT_BITS-1:0] flit;

    for (int lane = 0; lane < lane_count; lane++) begin
      flit[16*lane +: 16] = random_bf16(kind);
    end
    return flit;
  endfunction

  // ==========================================================================
  // Packet to send
  // ==========================================================================
  logic [SLOT_BITS-1:0] packet_slot;
  logic                 packet_parity;
  logic [3:0]           packet_rank;
  logic [3:0]           packet_group;
  int                   packet_length;
  int                   packet_expect;
  int                   packet_capacity;
  logic [FLIT_BITS-1:0] packet_data [MAX_PACKET];
  int                   packet_gap [MAX_PACKET];

  function automatic void make_packet(input int slot, input logic parity, input int rank, input int group,
                                      input int length, input int kind, input int outcome);
    packet_slot   = SLOT_BITS'(slot);
    packet_parity = parity;
    packet_rank   = 4'(rank);
    packet_group  = 4'(group);
    packet_length = length;
    packet_expect = outcome;
    for (int index = 0; index < packet_capacity; index++) begin
      packet_data[index] = random_flit(kind);
      packet_gap[index]  = 0;
    end
  endfunction

  function automatic void add_gaps(input int max_gap);
    for (int index = 0; index < packet_length; index++) begin
      packet_gap[index] = random_below(max_gap + 1);
    end
  endfunction

  function automatic int packet_gaps();
    int total;

    total = 0;
    for (int index = 0; index < packet_length; index++) begin
      total += packet_gap[index];
    end
    return total;
  endfunction

  // ==========================================================================
  // Round schedule
  // ==========================================================================
  int          plan_group [NUM_SLOTS];
  int          plan_round [NUM_SLOTS];
  logic [15:0] plan_pending [NUM_SLOTS];
  logic [15:0] plan_sent [NUM_SLOTS];
  int          plan_length [NUM_SLOTS];
  int          plan_previous_length [NUM_SLOTS];
  longint      plan_ready [NUM_SLOTS];
  logic [15:0] plan_mask [NUM_GROUPS];
  int          plan_min_length;
  int          plan_max_length;
  int          plan_max_gap;
  int          plan_late_percent;
  int          plan_duplicate_percent;
  int          plan_rounds_completed;
  int          plan_late_copies;
  int          plan_duplicates;

  function automatic void plan_reset();
    packet_capacity = MAX_PACKET;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      plan_group[slot] = -1;
    end
    for (int group = 0; group < NUM_GROUPS; group++) begin
      plan_mask[group] = '0;
    end
    plan_min_length        = 4;
    plan_max_length        = 8;
    plan_max_gap           = 0;
    plan_late_percent      = 0;
    plan_duplicate_percent = 0;
    plan_rounds_completed  = 0;
    plan_late_copies       = 0;
    plan_duplicates        = 0;
  endfunction

  // Senders start a slot at round 0, which is parity 0
  function automatic void plan_slot(input int slot, input int group);
    plan_group[slot]           = group;
    plan_round[slot]           = 0;
    plan_pending[slot]         = plan_mask[group];
    plan_sent[slot]            = '0;
    plan_length[slot]          = random_range(plan_min_length, plan_max_length);
    plan_previous_length[slot] = plan_length[slot];
    plan_ready[slot]           = 0;
  endfunction

  function automatic int pick_rank(input logic [15:0] ranks);
    int count;
    int choice;

    count = $countones(ranks);
    choice = random_below(count);
    for (int rank = 0; rank < NUM_RANKS; rank++) begin
      if (ranks[rank]) begin
        if (choice == 0) begin
          return rank;
        end
        choice--;
      end
    end
    return 0;
  endfunction

  function automatic logic plan_idle();
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if ((plan_group[slot] >= 0) && (plan_sent[slot] != '0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Picks the next packet of a ready slot. A late copy of round r-1 is only
  // sent by a rank that has not yet sent round r, and a duplicate only by one
  // that has, so both follow the sender properties.
  function automatic logic plan_next(input longint now, input logic round_start);
    int   start;
    int   slot;
    int   rank;
    int   group;
    logic parity;
    int   outcome;

    start = random_below(NUM_SLOTS);
    for (int step = 0; step < slot_count; step++) begin
      slot = (start + step) % NUM_SLOTS;
      if ((plan_group[slot] < 0) || (plan_ready[slot] > now)) begin
        continue;
      end
      if (!round_start && (plan_sent[slot] == '0)) begin
        continue;
      end
      group  = plan_group[slot];
      parity = plan_round[slot][0];
      rank   = pick_rank(plan_pending[slot]);

      // Late copy
      if ((plan_round[slot] > 0) && (random_below(100) < plan_late_percent)) begin
        make_packet(slot, !parity, rank, group, plan_previous_length[slot], VALUES_NORMAL, OUTCOME_CLOSED);
        add_gaps(plan_max_gap);
        plan_late_copies++;
        return 1'b1;
      end

      // Retransmission of a packet already counted
      if ((plan_sent[slot] != '0) && (random_below(100) < plan_duplicate_percent)) begin
        make_packet(slot, parity, pick_rank(plan_sent[slot]), group, plan_length[slot], VALUES_NORMAL,
                    OUTCOME_DUPLICATE);
        add_gaps(plan_max_gap);
        plan_duplicates++;
        return 1'b1;
      end

      // Contribution
      outcome = (plan_sent[slot] == '0) ? OUTCOME_WRITE : OUTCOME_ACCUMULATE;
      if ((plan_pending[slot] & ~(16'd1 << rank)) == '0) begin
        outcome = outcome | OUTCOME_EMIT;
      end
      make_packet(slot, parity, rank, group, plan_length[slot], VALUES_NORMAL, outcome);
      add_gaps(plan_max_gap);
      plan_pending[slot][rank] = 1'b0;
      plan_sent[slot][rank]    = 1'b1;

      // Round complete
      if (plan_pending[slot] == '0) begin
        plan_rounds_completed++;
        plan_ready[slot]           = now + packet_length + packet_gaps() + RESULT_MARGIN;
        plan_round[slot]           = plan_round[slot] + 1;
        plan_pending[slot]         = plan_mask[group];
        plan_sent[slot]            = '0;
        plan_previous_length[slot] = plan_length[slot];
        plan_length[slot]          = random_range(plan_min_length, plan_max_length);
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
