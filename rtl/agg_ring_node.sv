// ============================================================================
// agg_ring_node.sv : configuration ring frame take, forward and answer
// ============================================================================
module agg_ring_node
  import agg_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        access_start,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_wdata,
  input  logic        access_idle,
  input  logic        access_finish,
  input  logic        access_abandoned,
  input  logic [7:0]  held_address,
  input  logic [15:0] held_read_data,
  input  logic        core_in_reset
);

  // Frame fields
  logic [1:0] in_op;
  logic [3:0] in_hop;
  logic [7:0] in_address;

  assign in_op      = ring_in_data[31:30];
  assign in_hop     = ring_in_data[29:26];
  assign in_address = ring_in_data[23:16];

  // Slot decision
  logic       is_access;
  logic       take;
  logic       forward;
  logic       answer_pending;
  logic [1:0] answer_status;
  logic       refuse;
  logic [1:0] refuse_status;
  logic       slot_free;
  logic       send_answer;

  assign is_access = ring_in_valid & ((in_op == RING_OP_WRITE) | (in_op == RING_OP_READ));
  assign take      = is_access & (in_hop == 4'd0);
  assign forward   = ring_in_valid & (in_op != 2'b00) & !take;

  assign access_start   = take & access_idle & !answer_pending & !core_in_reset;
  assign access_write   = (in_op == RING_OP_WRITE);
  assign access_address = in_address;
  assign access_wdata   = ring_in_data[15:0];

  assign refuse        = take & !access_start;
  assign refuse_status = core_in_reset ? RING_STATUS_IN_RESET : RING_STATUS_BUSY;
  assign slot_free     = !forward & !refuse;
  assign send_answer   = answer_pending & slot_free;

  // Answer of the access in progress
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      answer_pending <= 1'b0;
    end else if (access_finish) begin
      answer_pending <= 1'b1;
    end else if (send_answer) begin
      answer_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (access_finish) begin
      answer_status <= access_abandoned ? RING_STATUS_IN_RESET : RING_STATUS_DONE;
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward | refuse | send_answer;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_data <= {in_op, in_hop - 4'd1, ring_in_data[25:0]};
    end else if (refuse) begin
      ring_out_data <= {RING_OP_RESPONSE, 4'd0, refuse_status, in_address, 16'h0000};
    end else if (send_answer) begin
      ring_out_data <= {RING_OP_RESPONSE, 4'd0, answer_status, held_address, held_read_data};
    end
  end

endmodule
