// ============================================================================
// agg_slot_state.sv : slot bitmaps, closed flags and group masks
// ============================================================================
module agg_slot_state
  import agg_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,

  input  logic                                     flit_valid,
  input  logic                                     flit_head,
  input  logic [3:0]                               flit_index,
  input  logic                                     flit_last,
  input  logic [SLOT_BITS-1:0]                     flit_slot,
  input  logic                                     flit_parity,
  input  logic [3:0]                               flit_rank,
  input  logic [3:0]                               flit_group,

  input  logic                                     mask_write,
  input  logic [3:0]                               mask_group,
  input  logic [NUM_RANKS-1:0]                     mask_data,
  input  logic                                     slot_clear,
  input  logic [SLOT_BITS-1:0]                     clear_slot,

  output logic [NUM_GROUPS-1:0][NUM_RANKS-1:0]     group_mask,
  output logic [1:0][NUM_SLOTS-1:0][NUM_RANKS-1:0] slot_bitmap,
  output logic [1:0][NUM_SLOTS-1:0]                slot_closed,

  output logic                                     read_valid,
  output logic                                     read_head,

  output logic                                     request_valid,
  output logic                                     request_accumulate,
  output logic                                     request_emit,
  output logic [ROW_BITS-1:0]                      request_row,
  output logic                                     result_last,
  output logic [SLOT_BITS-1:0]                     result_slot,
  output logic                                     result_parity,
  output logic [3:0]                               result_group,

  output logic                                     drop_range,
  output logic                                     drop_member,
  output logic                                     drop_closed,
  output logic                                     drop_duplicate,
  output logic                                     drop_length
);

  localparam int                   INDEX_BITS = $clog2(MAX_FLITS);
  localparam int                   SLOT_SPAN  = 2 ** SLOT_BITS;
  localparam logic [SLOT_BITS:0]   SLOT_LIMIT = (SLOT_BITS + 1)'(NUM_SLOTS);

  // ==========================================================================
  // Group masks
  // ==========================================================================
  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_group
    logic [NUM_RANKS-1:0] mask;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        mask <= '0;
      end else if (mask_write && mask_group == 4'(group)) begin
        mask <= mask_data;
      end
    end

    assign group_mask[group] = mask;
  end

  // ==========================================================================
  // T1 read
  // ==========================================================================

  // Read tables padded to the slot field
  logic [1:0][SLOT_SPAN-1:0][NUM_RANKS-1:0] bitmap_table;
  logic [SLOT_SPAN-1:0][1:0]                closed_table;

  for (genvar slot = 0; slot < SLOT_SPAN; slot++) begin : g_table
    if (slot < NUM_SLOTS) begin : g_used
      assign bitmap_table[0][slot] = slot_bitmap[0][slot];
      assign bitmap_table[1][slot] = slot_bitmap[1][slot];
      assign closed_table[slot]    = {slot_closed[1][slot], slot_closed[0][slot]};
    end else begin : g_unused
      assign bitmap_table[0][slot] = '0;
      assign bitmap_table[1][slot] = '0;
      assign closed_table[slot]    = '0;
    end
  end

  logic [NUM_RANKS-1:0] rank_bit;
  logic [NUM_RANKS-1:0] current_bitmap;
  logic [NUM_RANKS-1:0] current_mask;
  logic [1:0]           current_closed;
  logic [NUM_RANKS-1:0] current_updated;

  assign rank_bit        = NUM_RANKS'(1) << flit_rank;
  assign current_bitmap  = bitmap_table[flit_parity][flit_slot];
  assign current_mask    = group_mask[flit_group];
  assign current_closed  = closed_table[flit_slot];
  assign current_updated = current_bitmap | rank_bit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_head  <= 1'b0;
    end else begin
      read_valid <= flit_valid;
      read_head  <= flit_head;
    end
  end

  // The rank is tested against the snapshot here, so that T2 holds only the accept and the write.
  logic [3:0]            read_index;
  logic                  read_last;
  logic [SLOT_BITS-1:0]  read_slot;
  logic                  read_parity;
  logic [3:0]            read_group;
  logic                  read_in_range;
  logic                  read_member;
  logic                  read_copy_closed;
  logic                  read_other_closed;
  logic                  read_duplicate;
  logic                  read_first;
  logic                  read_complete;
  logic [NUM_RANKS-1:0]  read_updated;

  // Sideband and snapshot need no reset, because the reset outlasts the pipeline.
  always_ff @(posedge clk) begin
    read_index        <= flit_index;
    read_last         <= flit_last;
    read_slot         <= flit_slot;
    read_parity       <= flit_parity;
    read_group        <= flit_group;
    read_in_range     <= {1'b0, flit_slot} < SLOT_LIMIT;
    read_member       <= |(current_mask & rank_bit);
    read_copy_closed  <= current_closed[flit_parity];
    read_other_closed <= current_closed[!flit_parity];
    read_duplicate    <= |(current_bitmap & rank_bit);
    read_first        <= current_bitmap == '0;
    read_complete     <= current_updated == current_mask;
    read_updated      <= current_updated;
  end

  // ==========================================================================
  // T2 decision
  // ==========================================================================

  // Drop reasons in priority order
  logic reject_range;
  logic reject_member;
  logic reject_closed;
  logic reject_duplicate;
  logic accept;

  assign reject_range     = read_head & !read_in_range;
  assign reject_member    = read_head & read_in_range & !read_member;
  assign reject_closed    = read_head & read_in_range & read_member & read_copy_closed;
  assign reject_duplicate = read_head & read_in_range & read_member & !read_copy_closed & read_duplicate;
  assign accept           = read_head & read_in_range & read_member & !read_copy_closed & !read_duplicate;

  // Decision for later flits
  logic packet_accept;
  logic packet_accumulate;
  logic packet_emit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_accept     <= 1'b0;
      packet_accumulate <= 1'b0;
      packet_emit       <= 1'b0;
    end else if (read_head) begin
      packet_accept     <= accept;
      packet_accumulate <= !read_first;
      packet_emit       <= read_complete;
    end
  end

  logic flit_accept;
  logic flit_accumulate;
  logic flit_emit;
  logic flit_in_length;

  assign flit_accept     = read_head ? accept : packet_accept;
  assign flit_accumulate = read_head ? !read_first : packet_accumulate;
  assign flit_emit       = read_head ? read_complete : packet_emit;
  assign flit_in_length  = !read_index[INDEX_BITS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid  <= 1'b0;
      drop_range     <= 1'b0;
      drop_member    <= 1'b0;
      drop_closed    <= 1'b0;
      drop_duplicate <= 1'b0;
      drop_length    <= 1'b0;
    end else begin
      request_valid  <= read_valid & flit_accept & flit_in_length;
      drop_range     <= reject_range;
      drop_member    <= reject_member;
      drop_closed    <= reject_closed;
      drop_duplicate <= reject_duplicate;
      drop_length    <= read_valid & !flit_in_length;
    end
  end

  always_ff @(posedge clk) begin
    request_accumulate <= flit_accumulate;
    request_emit       <= flit_emit;
    request_row        <= {read_parity, read_slot, read_index[INDEX_BITS-1:0]};
    result_last        <= read_last | (read_index == 4'(MAX_FLITS - 1));
    result_slot        <= read_slot;
    result_parity      <= read_parity;
    result_group       <= read_group;
  end

  // ==========================================================================
  // T2 state write
  // ==========================================================================

  // Copy flip on emit
  logic reopen;

  assign reopen = accept & read_complete & read_other_closed;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
      logic                 slot_hit;
      logic                 cleared;
      logic                 written;
      logic                 emptied;
      logic [NUM_RANKS-1:0] bitmap;
      logic                 closed;

      assign slot_hit = read_slot == SLOT_BITS'(slot);
      assign cleared  = slot_clear & (clear_slot == SLOT_BITS'(slot));
      assign written  = accept & slot_hit & (read_parity == 1'(copy));
      assign emptied  = reopen & slot_hit & (read_parity != 1'(copy));

      always_ff @(posedge clk) begin
        if (!reset_n || cleared || emptied) begin
          bitmap <= '0;
          closed <= 1'b0;
        end else if (written) begin
          bitmap <= read_updated;
          closed <= read_complete;
        end
      end

      assign slot_bitmap[copy][slot] = bitmap;
      assign slot_closed[copy][slot] = closed;
    end
  end

endmodule
