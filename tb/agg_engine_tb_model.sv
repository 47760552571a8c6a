// ============================================================================
// agg_engine_tb_model.sv : reference slot state, sums and registers
// ============================================================================
`timescale 1ns / 1ps

package agg_engine_tb_model;

  import agg_pkg::*;
  import agg_engine_tb_float::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int LANES        = FLIT_BITS / 16;
  localparam int LATENCY      = 11;
  localparam int NUM_COUNTERS = 5;
  localparam int PRINT_LIMIT  = 25;

  // Head outcomes; a drop outcome is also the index of its counter
  localparam int OUTCOME_CLOSED     = 0;
  localparam int OUTCOME_DUPLICATE  = 1;
  localparam int OUTCOME_MEMBER     = 2;
  localparam int OUTCOME_RANGE      = 4;
  localparam int OUTCOME_WRITE      = 5;
  localparam int OUTCOME_ACCUMULATE = 6;
  localparam int OUTCOME_EMIT       = 16;
  localparam int OUTCOME_ANY        = -1;

  localparam int COUNTER_LENGTH = 3;

  // Register addresses
  localparam logic [7:0] ADDRESS_SLOT_CLEAR = 8'h10;
  localparam logic [7:0] ADDRESS_COUNTERS   = 8'h18;
  localparam logic [7:0] ADDRESS_REVISION   = 8'h1F;
  localparam logic [7:0] ADDRESS_CLEARING   = 8'h20;
  localparam logic [7:0] ADDRESS_CLOSED     = 8'h40;
  localparam logic [7:0] ADDRESS_BITMAP     = 8'h80;

  // Release 1.2
  localparam logic [15:0] REVISION = 16'h0102;

  typedef struct {
    longint               due;
    logic                 optional;
    logic [FLIT_BITS-1:0] data;
    logic                 defined;
    logic                 last;
    logic [SLOT_BITS-1:0] slot;
    logic                 parity;
    logic [3:0]           group;
  } result_t;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int     miss_count;
  longint core_cycle;

  // Engine state
  logic [15:0] group_mask [NUM_GROUPS];
  logic [15:0] slot_bitmap [2][NUM_SLOTS];
  logic        slot_closed [2][NUM_SLOTS];
  logic [15:0] drop_counter [NUM_COUNTERS];
  longint      drops_sent [NUM_COUNTERS];
  logic [31:0] row_sum [2][NUM_SLOTS][MAX_FLITS][LANES];
  logic        row_defined [2][NUM_SLOTS][MAX_FLITS];

  // Sizes as variables for the bounds of loops with large bodies, so that
  // the simulator compiles such a body once instead of unrolling it
  int lane_count;
  int slot_count;
  int group_count;
  int counter_count;

  // Packet at the ingress
  int   flit_index;
  logic packet_accept;
  logic packet_accumulate;
  logic packet_emit;

  // Results, outcomes and statistics
  result_t expected_results [$];
  int      expected_outcomes [$];
  int      result_length_log [$];
  int      result_slot_log [$];
  longint  result_start_log [$];
  longint  flits_taken;
  longint  heads_taken;
  longint  result_flits_seen;
  longint  last_head_edge;
  longint  last_transfer_edge;

  // ==========================================================================
  // Misses
  // ==========================================================================
  function automatic void report_miss(input string message);
    miss_count++;
    if (miss_count <= PRINT_LIMIT) begin
      $display("MISS at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Start, reset and slot clear
  // ==========================================================================
  function automatic void clear_slot_state(input int slot);
    for (int copy = 0; copy < 2; copy++) begin
      slot_bitmap[copy][slot] = '0;
      slot_closed[copy][slot] = 1'b0;
    end
  endfunction

  function automatic void clear_engine_state();
    lane_count    = LANES;
    slot_count    = NUM_SLOTS;
    group_count   = NUM_GROUPS;
    counter_count = NUM_COUNTERS;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      group_mask[group] = '0;
    end
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      clear_slot_state(slot);
      for (int copy = 0; copy < 2; copy++) begin
        for (int index = 0; index < MAX_FLITS; index++) begin
          row_defined[copy][slot][index] = 1'b0;
        end
      end
    end
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      drop_counter[counter] = '0;
    end
    flit_index        = 0;
    packet_accept     = 1'b0;
    packet_accumulate = 1'b0;
    packet_emit       = 1'b0;
  endfunction

  // Every bench variable is set here, because netlist simulations may start
  // them at random values
  function automatic void clear_bench_state();
    miss_count         = 0;
    core_cycle         = 0;
    flits_taken        = 0;
    heads_taken        = 0;
    result_flits_seen  = 0;
    last_head_edge     = -1;
    last_transfer_edge = -1;
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      drops_sent[counter] = 0;
    end
    expected_results.delete();
    expected_outcomes.delete();
    result_length_log.delete();
    result_slot_log.delete();
    result_start_log.delete();
    clear_engine_state();
  endfunction

  // A result registered at the first edge after the pin falls may still
  // leave, because out_valid is low from the first edge of the internal
  // reset, which is that edge.
  function automatic void core_reset_asserted(input longint edge_number);
    result_t kept [$];

    clear_engine_state();
    expected_outcomes.delete();
    foreach (expected_results[index]) begin
      if (expected_results[index].due <= edge_number) begin
        kept.push_back(expected_results[index]);
      end else if (expected_results[index].due == edge_number + 1) begin
        kept.push_back(expected_results[index]);
        kept[kept.size() - 1].optional = 1'b1;
      end
    end
    expected_results = kept;
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================
  function automatic void count_drop(input int counter);
    drops_sent[counter]++;
    if (drop_counter[counter] != 16'hFFFF) begin
      drop_counter[counter] = drop_counter[counter] + 16'd1;
    end
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================
  function automatic logic is_clearing(input logic [7:0] address);
    return (address >= ADDRESS_CLEARING) && (address < ADDRESS_CLEARING + 8'(NUM_COUNTERS));
  endfunction

  function automatic logic [15:0] register_read(input logic [7:0] address);
    int slot;

    slot = int'(address[5:0]);
    if (address < ADDRESS_SLOT_CLEAR) begin
      return group_mask[address[3:0]];
    end
    if ((address >= ADDRESS_COUNTERS) && (address < ADDRESS_COUNTERS + 8'(NUM_COUNTERS))) begin
      return drop_counter[int'(address - ADDRESS_COUNTERS)];
    end
    if (address == ADDRESS_REVISION) begin
      return REVISION;
    end
    if (is_clearing(address)) begin
      return drop_counter[int'(address - ADDRESS_CLEARING)];
    end
    if ((address[7:6] == 2'b01) && (slot < NUM_SLOTS)) begin
      return {14'd0, slot_closed[1][slot], slot_closed[0][slot]};
    end
    if (address[7] && (slot < NUM_SLOTS)) begin
      return slot_bitmap[address[6]][slot];
    end
    return 16'h0000;
  endfunction

  function automatic void register_write(input logic [7:0] address, input logic [15:0] data);
    if (address < ADDRESS_SLOT_CLEAR) begin
      group_mask[address[3:0]] = data;
    end else if (address == ADDRESS_SLOT_CLEAR) begin
      if (int'(data[5:0]) < NUM_SLOTS) begin
        clear_slot_state(int'(data[5:0]));
      end
    end else if ((address >= ADDRESS_COUNTERS) && (address < ADDRESS_COUNTERS + 8'(NUM_COUNTERS))) begin
      drop_counter[int'(address - ADDRESS_COUNTERS)] = '0;
    end
  endfunction

  // A done read of the read-and-clear view clears its counter
  function automatic void register_read_done(input logic [7:0] address);
    if (is_clearing(address)) begin
      drop_counter[int'(address - ADDRESS_CLEARING)] = '0;
    end
  endfunction

  // ==========================================================================
  // Head decision
  // ==========================================================================
  function automatic int head_decision(input int slot, input logic parity, input logic [3:0] rank,
                                       input logic [3:0] group);
    logic [15:0] rank_bit;
    logic [15:0] updated;

    rank_bit      = 16'd1 << rank;
    packet_accept = 1'b0;
    packet_emit   = 1'b0;

    if (slot >= NUM_SLOTS) begin
      count_drop(OUTCOME_RANGE);
      return OUTCOME_RANGE;
    end
    if ((group_mask[group] & rank_bit) == '0) begin
      count_drop(OUTCOME_MEMBER);
      return OUTCOME_MEMBER;
    end
    if (slot_closed[parity][slot]) begin
      count_drop(OUTCOME_CLOSED);
      return OUTCOME_CLOSED;
    end
    if ((slot_bitmap[parity][slot] & rank_bit) != '0) begin
      count_drop(OUTCOME_DUPLICATE);
      return OUTCOME_DUPLICATE;
    end

    // Accepted
    updated                   = slot_bitmap[parity][slot] | rank_bit;
    packet_accept             = 1'b1;
    packet_accumulate         = slot_bitmap[parity][slot] != '0;
    packet_emit               = updated == group_mask[group];
    slot_bitmap[parity][slot] = updated;

    // Copy flip
    if (packet_emit) begin
      slot_closed[parity][slot] = 1'b1;
      if (slot_closed[!parity][slot]) begin
        slot_closed[!parity][slot] = 1'b0;
        slot_bitmap[!parity][slot] = '0;
      end
    end

    return (packet_accumulate ? OUTCOME_ACCUMULATE : OUTCOME_WRITE) | (packet_emit ? OUTCOME_EMIT : 0);
  endfunction

  // ==========================================================================
  // Flit
  // ==========================================================================
  function automatic void take_flit(input longint edge_number, input logic [FLIT_BITS-1:0] data, input logic last,
                                    input logic [SLOT_BITS-1:0] slot, input logic parity, input logic [3:0] rank,
                                    input logic [3:0] group);
    int          index;
    int          outcome;
    int          expected;
    logic [15:0] lane_input;
    logic [31:0] widened;
    result_t     result;

    index = flit_index;
    flits_taken++;
    last_transfer_edge = edge_number;

    // Head
    if (index == 0) begin
      heads_taken++;
      last_head_edge = edge_number;
      outcome = head_decision(int'(slot), parity, rank, group);
      if (expected_outcomes.size() > 0) begin
        expected = expected_outcomes.pop_front();
        if ((expected != OUTCOME_ANY) && (expected != outcome)) begin
          report_miss($sformatf("slot %0d rank %0d: bench expected outcome %0d, reference gives %0d",
                                slot, rank, expected, outcome));
        end
      end
    end

    // Rows
    if (index >= MAX_FLITS) begin
      count_drop(COUNTER_LENGTH);
    end else if (packet_accept) begin
      result.due      = edge_number + LATENCY;
      result.optional = 1'b0;
      result.last     = last || (index == MAX_FLITS - 1);
      result.slot     = slot;
      result.parity   = parity;
      result.group    = group;
      if (!packet_accumulate) begin
        row_defined[parity][slot][index] = 1'b1;
      end
      result.defined = row_defined[parity][slot][index];
      for (int lane = 0; lane < lane_count; lane++) begin
        lane_input = data[16*lane +: 16];
        widened    = bf16_widen(lane_input);
        if (packet_accumulate) begin
          row_sum[parity][slot][index][lane] = fp32_add(row_sum[parity][slot][index][lane], widened);
        end else begin
          row_sum[parity][slot][index][lane] = fp32_add(widened, FP32_NEGATIVE_ZERO);
        end
        result.data[16*lane +: 16] = fp32_to_bf16(row_sum[parity][slot][index][lane]);
      end
      if (packet_emit) begin
        expected_results.push_back(result);
      end
    end

    flit_index = last ? 0 : index + 1;
  endfunction

  // ==========================================================================
  // Expected values for directed checks
  // ==========================================================================
  function automatic logic [15:0] group_of_one_result(input logic [15:0] value);
    return fp32_to_bf16(fp32_add(bf16_widen(value), FP32_NEGATIVE_ZERO));
  endfunction

endpackage
