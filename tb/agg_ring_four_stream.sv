// ============================================================================
// agg_ring_four_stream.sv : one-member group flits and their results
// ============================================================================
`timescale 1ns / 1ps

module agg_ring_four_stream
  import agg_pkg::*;
#(
  parameter int          ENGINE = 0,
  parameter logic [31:0] SEED   = 32'h1
)
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 run,
  input  logic                 emit,
  output logic                 idle,
  output logic [31:0]          miss_count,
  output logic [31:0]          flit_count,
  output logic [31:0]          result_count,

  output logic                 in_valid,
  input  logic                 in_ready,
  output logic [FLIT_BITS-1:0] in_data,
  output logic                 in_last,
  output logic [SLOT_BITS-1:0] in_slot,
  output logic                 in_parity,
  output logic [3:0]           in_rank,
  output logic [3:0]           in_group,
  input  logic                 out_valid,
  input  logic [FLIT_BITS-1:0] out_data,
  input  logic                 out_last,
  input  logic [SLOT_BITS-1:0] out_slot,
  input  logic                 out_parity,
  input  logic [3:0]           out_group
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int         LATENCY        = 11;
  localparam int         STREAM_SLOTS   = 8;
  localparam logic [3:0] STREAM_GROUP   = 4'd15;
  localparam logic [3:0] STREAM_RANK    = 4'd0;
  localparam real        DRIVE_DELAY_NS = 0.2;
  localparam int         PRINT_LIMIT    = 10;
  localparam int         ELEMENTS       = FLIT_BITS / 16;

  typedef struct packed {
    longint               due;
    logic [FLIT_BITS-1:0] data;
    logic                 last;
    logic [SLOT_BITS-1:0] slot;
    logic                 parity;
  } result_t;

  // ==========================================================================
  // State
  // ==========================================================================
  longint      core_edge;
  logic        transfer_next;
  logic        checking;
  logic [31:0] noise;
  logic        packet_open;
  int          flit_index;
  int          packet_length;
  int          slot_pointer;
  logic        slot_parity [STREAM_SLOTS];
  result_t     expected [$];

  assign idle = !packet_open && (in_valid === 1'b0) && (expected.size() == 0);

  initial begin
    core_edge     = 0;
    transfer_next = 1'b0;
    checking      = 1'b0;
    noise         = SEED;
    packet_open   = 1'b0;
    flit_index    = 0;
    packet_length = 0;
    miss_count    = 0;
    flit_count    = 0;
    result_count  = 0;
    restart_slots();
    idle_inputs();
  end

  function automatic void report_miss(input string message);
    miss_count++;
    if (miss_count <= PRINT_LIMIT) begin
      $display("MISS at %0.3f ns: engine %0d flits: %s", $realtime, ENGINE, message);
    end
  endfunction

  function automatic logic [31:0] next_random();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // Senders start again at parity 0 after a core reset
  function automatic void restart_slots();
    slot_pointer = 0;
    for (int slot = 0; slot < STREAM_SLOTS; slot++) begin
      slot_parity[slot] = 1'b0;
    end
  endfunction

  // A group of one returns its input, with every NaN made the quiet NaN
  function automatic logic [FLIT_BITS-1:0] result_of(input logic [FLIT_BITS-1:0] data);
    logic [FLIT_BITS-1:0] result;

    result = data;
    for (int element = 0; element < ELEMENTS; element++) begin
      if ((data[16*element+7 +: 8] == 8'hFF) && (data[16*element +: 7] != 7'd0)) begin
        result[16*element +: 16] = 16'h7FC0;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================
  task automatic idle_inputs();
    in_valid  = 1'b0;
    in_data   = {(FLIT_BITS / 32){next_random()}};
    in_last   = next_random() % 2 == 0;
    in_slot   = SLOT_BITS'(next_random());
    in_parity = next_random() % 2 == 0;
    in_rank   = 4'(next_random());
    in_group  = 4'(next_random());
  endtask

  task automatic drive_flit();
    if (!packet_open) begin
      packet_open   = 1'b1;
      flit_index    = 0;
      packet_length = 4 + int'(next_random() % 5);
      in_slot       = SLOT_BITS'(slot_pointer);
      in_parity     = slot_parity[slot_pointer];
      in_rank       = STREAM_RANK;
      in_group      = STREAM_GROUP;
    end
    in_valid = 1'b1;
    in_last  = flit_index == packet_length - 1;
    for (int word = 0; word < FLIT_BITS / 32; word++) begin
      in_data[32*word +: 32] = next_random();
    end
  endtask

  // A dropped packet leaves its slot state as it was
  task automatic flit_taken();
    flit_count++;
    if (emit) begin
      expected.push_back('{due: core_edge + LATENCY, data: result_of(in_data), last: in_last, slot: in_slot,
                           parity: in_parity});
    end
    flit_index++;
    if (in_last) begin
      packet_open = 1'b0;
      if (emit) begin
        slot_parity[slot_pointer] = !slot_parity[slot_pointer];
      end
      slot_pointer = (slot_pointer + 1) % STREAM_SLOTS;
    end
  endtask

  // Packets of four to eight flits back to back, so in_ready has no hold
  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      if ((in_valid === 1'b1) && transfer_next) begin
        flit_taken();
        in_valid = 1'b0;
      end
      if (core_rst_n !== 1'b1) begin
        restart_slots();
      end
      if (in_valid !== 1'b1) begin
        if (packet_open || run) begin
          drive_flit();
        end else begin
          idle_inputs();
        end
      end
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================
  always @(posedge core_clk) begin
    core_edge++;
  end

  // The transfer seen here happens at the next edge
  always @(negedge core_clk) begin
    transfer_next = (in_valid === 1'b1) && (in_ready === 1'b1);
    if (core_rst_n === 1'b1) begin
      checking = 1'b1;
    end
    if (checking) begin
      if ((core_rst_n === 1'b0) && (in_ready !== 1'b0)) begin
        report_miss($sformatf("in_ready is %b in core reset", in_ready));
      end else if ((core_rst_n === 1'b1) && (in_valid === 1'b1) && (in_ready !== 1'b1)) begin
        report_miss($sformatf("in_ready is %b with a flit offered and no short packet", in_ready));
      end
      while ((expected.size() > 0) && (expected[0].due < core_edge)) begin
        report_miss($sformatf("result of slot %0d due at edge %0d not seen", expected[0].slot, expected[0].due));
        void'(expected.pop_front());
      end
      if ((expected.size() > 0) && (expected[0].due == core_edge)) begin
        if (out_valid !== 1'b1) begin
          report_miss($sformatf("out_valid is %b where a result of slot %0d is due", out_valid, expected[0].slot));
        end else if ((out_data !== expected[0].data) || (out_last !== expected[0].last) ||
                     (out_slot !== expected[0].slot) || (out_parity !== expected[0].parity) ||
                     (out_group !== STREAM_GROUP)) begin
          report_miss($sformatf("result slot %0d parity %b group %0d last %b differs from slot %0d parity %b last %b",
                                out_slot, out_parity, out_group, out_last, expected[0].slot, expected[0].parity,
                                expected[0].last));
        end else begin
          result_count++;
        end
        void'(expected.pop_front());
      end else if (out_valid !== 1'b0) begin
        report_miss($sformatf("out_valid is %b with no result due", out_valid));
      end
    end
  end

endmodule
