// ============================================================================
// agg_registers.sv : register map and drop counters
// ============================================================================
module agg_registers
  import agg_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,

  input  logic                                     reg_valid,
  input  logic                                     reg_write,
  input  logic [7:0]                               reg_addr,
  input  logic [15:0]                              reg_wdata,
  output logic                                     reg_done,
  output logic [15:0]                              reg_rdata,

  input  logic                                     head_at_read,
  input  logic                                     head_at_decision,

  input  logic                                     drop_range,
  input  logic                                     drop_member,
  input  logic                                     drop_closed,
  input  logic                                     drop_duplicate,
  input  logic                                     drop_length,

  input  logic [NUM_GROUPS-1:0][NUM_RANKS-1:0]     group_mask,
  input  logic [1:0][NUM_SLOTS-1:0][NUM_RANKS-1:0] slot_bitmap,
  input  logic [1:0][NUM_SLOTS-1:0]                slot_closed,

  output logic                                     mask_write,
  output logic [3:0]                               mask_group,
  output logic [NUM_RANKS-1:0]                     mask_data,
  output logic                                     slot_clear,
  output logic [SLOT_BITS-1:0]                     clear_slot
);

  localparam int          MAP_SLOTS      = 64;
  localparam int          NUM_COUNTERS   = 5;
  localparam logic [7:0]  SLOT_CLEAR     = 8'h10;
  localparam logic [7:0]  COUNTER_BASE   = 8'h18;
  localparam logic [7:0]  CLEARING_BASE  = 8'h20;
  localparam logic [7:0]  REVISION_ADDR  = 8'h1F;
  localparam logic [15:0] REVISION       = 16'h0102;
  localparam logic [5:0]  SLOT_LIMIT     = 6'(NUM_SLOTS);

  // ==========================================================================
  // Access hold
  // ==========================================================================
  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  logic        apply;

  // A held access waits for a cycle with no head at T1 or T2, so that a head sees the old state or the new.
  assign apply = access_pending & !head_at_read & !head_at_decision;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_pending <= 1'b0;
    end else if (reg_valid) begin
      access_pending <= 1'b1;
    end else if (apply) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      access_write   <= reg_write;
      access_address <= reg_addr;
      access_data    <= reg_wdata;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic                        select_mask;
  logic                        select_clear;
  logic                        select_counter;
  logic                        select_clearing;
  logic                        select_revision;
  logic                        select_closed;
  logic                        select_bitmap;
  logic [2:0]                  counter_index;
  logic [NUM_COUNTERS-1:0]     counter_hit;
  logic [NUM_COUNTERS-1:0]     clearing_hit;

  assign select_mask     = access_address[7:4] == 4'h0;
  assign select_clear    = access_address == SLOT_CLEAR;
  assign counter_index   = 3'(access_address - COUNTER_BASE);
  assign select_counter  = access_address[7:3] == COUNTER_BASE[7:3] && counter_index < 3'(NUM_COUNTERS);
  assign select_clearing = access_address[7:3] == CLEARING_BASE[7:3] && counter_index < 3'(NUM_COUNTERS);
  assign select_revision = access_address == REVISION_ADDR;
  assign select_closed   = access_address[7:6] == 2'b01;
  assign select_bitmap   = access_address[7];

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_hit
    assign counter_hit[index]  = select_counter & (counter_index == 3'(index));
    assign clearing_hit[index] = select_clearing & (counter_index == 3'(index));
  end

  // ==========================================================================
  // Writes
  // ==========================================================================
  logic write_apply;
  logic read_apply;

  assign write_apply = apply & access_write;
  assign read_apply  = apply & !access_write;
  assign mask_write  = write_apply & select_mask;
  assign mask_group  = access_address[3:0];
  assign mask_data   = access_data;
  assign slot_clear  = write_apply & select_clear & (access_data[5:0] < SLOT_LIMIT);
  assign clear_slot  = access_data[SLOT_BITS-1:0];

  // ==========================================================================
  // Drop counters
  // ==========================================================================

  // Counters 0x18 to 0x1C: closed, duplicate, not a member, length, slot out of range
  // Read-and-clear view of the same counters at 0x20 to 0x24
  logic [NUM_COUNTERS-1:0] counter_increment;
  logic [7:0][15:0]        counter_value;

  assign counter_increment = {drop_range, drop_length, drop_member, drop_duplicate, drop_closed};

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic        cleared;
    logic [15:0] count;

    assign cleared = (write_apply & counter_hit[index]) | (read_apply & clearing_hit[index]);

    // A clear in the same cycle as an increment leaves the count at one.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count <= '0;
      end else if (cleared) begin
        count <= {15'd0, counter_increment[index]};
      end else if (counter_increment[index] && count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign counter_value[index] = count;
  end

  for (genvar index = NUM_COUNTERS; index < 8; index++) begin : g_spare
    assign counter_value[index] = '0;
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  // Slot tables padded to the map's 64 slots
  logic [1:0][MAP_SLOTS-1:0][NUM_RANKS-1:0] bitmap_table;
  logic [MAP_SLOTS-1:0][1:0]                closed_table;

  for (genvar slot = 0; slot < MAP_SLOTS; slot++) begin : g_table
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

  logic [15:0] revision;
  logic [15:0] read_value;

  agg_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .value (revision)
  );

  always_comb begin
    read_value = '0;
    if (access_write) begin
      read_value = '0;
    end else if (select_bitmap) begin
      read_value = bitmap_table[access_address[6]][access_address[5:0]];
    end else if (select_closed) begin
      read_value = {14'd0, closed_table[access_address[5:0]]};
    end else if (select_mask) begin
      read_value = group_mask[access_address[3:0]];
    end else if (select_counter | select_clearing) begin
      read_value = counter_value[counter_index];
    end else if (select_revision) begin
      read_value = revision;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= apply;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      reg_rdata <= read_value;
    end
  end

endmodule
