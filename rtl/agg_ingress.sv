// ============================================================================
// agg_ingress.sv : flit capture, flit index and ready
// ============================================================================
module agg_ingress
  import agg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  reset_n_next,
  input  logic                                  reset_sync_n,
  input  logic                                  scan_en,

  input  logic                                  in_valid,
  output logic                                  in_ready,
  input  logic [FLIT_BITS-1:0]                  in_data,
  input  logic                                  in_last,
  input  logic [SLOT_BITS-1:0]                  in_slot,
  input  logic                                  in_parity,
  input  logic [3:0]                            in_rank,
  input  logic [3:0]                            in_group,

  output logic                                  flit_valid,
  output logic                                  flit_head,
  output logic [3:0]                            flit_index,
  output logic                                  flit_last,
  output logic [SLOT_BITS-1:0]                  flit_slot,
  output logic                                  flit_parity,
  output logic [3:0]                            flit_rank,
  output logic [3:0]                            flit_group,
  output logic [NUM_SLICES-1:0][SLICE_BITS-1:0] flit_data
);

  logic transfer;

  assign transfer = in_valid & in_ready;

  // ==========================================================================
  // Flit index
  // ==========================================================================

  // The index stops at MAX_FLITS, which marks every flit beyond the eighth.
  logic [3:0] next_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_index <= '0;
    end else if (transfer) begin
      if (in_last) begin
        next_index <= '0;
      end else if (next_index != 4'(MAX_FLITS)) begin
        next_index <= next_index + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Ready and short-packet hold
  // ==========================================================================

  // Ready drops on the edge of a short last flit, and hold_count covers the HEAD_GAP - L - 1 low cycles after it.
  logic       short_last;
  logic [1:0] hold_count;

  assign short_last = transfer & in_last & (next_index < 4'(HEAD_GAP - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_count <= '0;
    end else if (short_last) begin
      hold_count <= 2'(HEAD_GAP - 2) - next_index[1:0];
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  // Ready takes the stretcher's next state, so that it rises on the edge that releases the reset.
  always_ff @(posedge clk or negedge reset_sync_n) begin
    if (!reset_sync_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= reset_n_next & !short_last & (hold_count == '0);
    end
  end

  // ==========================================================================
  // T0 control and sideband
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_valid <= 1'b0;
      flit_head  <= 1'b0;
    end else begin
      flit_valid <= transfer;
      flit_head  <= transfer & (next_index == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_index  <= '0;
      flit_last   <= 1'b0;
      flit_slot   <= '0;
      flit_parity <= 1'b0;
      flit_rank   <= '0;
      flit_group  <= '0;
    end else if (transfer) begin
      flit_index  <= next_index;
      flit_last   <= in_last;
      flit_slot   <= in_slot;
      flit_parity <= in_parity;
      flit_rank   <= in_rank;
      flit_group  <= in_group;
    end
  end

  // ==========================================================================
  // T0 data beside each slice
  // ==========================================================================
  logic data_enable;

  assign data_enable = transfer | !reset_n;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    logic                  gated_clk;
    logic [SLICE_BITS-1:0] data;

    agg_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= in_data[slice*SLICE_BITS +: SLICE_BITS];
    end

    assign flit_data[slice] = data;
  end

endmodule
