// ============================================================================
// agg_collector.sv : result registers and result sideband
// ============================================================================
module agg_collector
  import agg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic                                  request_valid,
  input  logic                                  request_emit,
  input  logic                                  result_last,
  input  logic [SLOT_BITS-1:0]                  result_slot,
  input  logic                                  result_parity,
  input  logic [3:0]                            result_group,

  input  logic [NUM_SLICES-1:0]                 rsp_valid,
  input  logic [NUM_SLICES-1:0][SLICE_BITS-1:0] rsp_data,

  output logic                                  out_valid,
  output logic [FLIT_BITS-1:0]                  out_data,
  output logic                                  out_last,
  output logic [SLOT_BITS-1:0]                  out_slot,
  output logic                                  out_parity,
  output logic [3:0]                            out_group
);

  // T3 to T11
  localparam int STAGES        = 9;
  localparam int SIDEBAND_BITS = SLOT_BITS + 6;

  // ==========================================================================
  // Sideband pipeline
  // ==========================================================================
  logic [STAGES-1:0]                    valid_pipe;
  logic [STAGES-1:0][SIDEBAND_BITS-1:0] sideband_pipe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], request_valid & request_emit};
    end
  end

  // The sideband needs no reset, because the reset outlasts the pipeline.
  always_ff @(posedge clk) begin
    sideband_pipe <= {sideband_pipe[STAGES-2:0], {result_last, result_slot, result_parity, result_group}};
  end

  assign out_valid = valid_pipe[STAGES-1];

  assign {out_last, out_slot, out_parity, out_group} = sideband_pipe[STAGES-1];

  // ==========================================================================
  // Result data beside each slice
  // ==========================================================================
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    logic                  enable;
    logic                  gated_clk;
    logic [SLICE_BITS-1:0] data;

    assign enable = rsp_valid[slice] | !reset_n;

    agg_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= rsp_data[slice];
    end

    assign out_data[slice*SLICE_BITS +: SLICE_BITS] = data;
  end

endmodule
