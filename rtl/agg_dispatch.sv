// ============================================================================
// agg_dispatch.sv : data delay and request registers per slice
// ============================================================================
module agg_dispatch
  import agg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic                                  flit_valid,
  input  logic [NUM_SLICES-1:0][SLICE_BITS-1:0] flit_data,
  input  logic                                  read_valid,

  input  logic                                  request_valid,
  input  logic                                  request_accumulate,
  input  logic                                  request_emit,
  input  logic [ROW_BITS-1:0]                   request_row,

  output logic [NUM_SLICES-1:0]                 slice_reset_n,
  output logic [NUM_SLICES-1:0]                 req_valid,
  output logic [NUM_SLICES-1:0]                 req_accumulate,
  output logic [NUM_SLICES-1:0]                 req_emit,
  output logic [NUM_SLICES-1:0][ROW_BITS-1:0]   req_row,
  output logic [NUM_SLICES-1:0][SLICE_BITS-1:0] req_data
);

  logic read_enable;
  logic decision_enable;
  logic request_enable;

  assign read_enable     = flit_valid | !reset_n;
  assign decision_enable = read_valid | !reset_n;
  assign request_enable  = request_valid | !reset_n;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice

    // ========================================================================
    // Reset copy
    // ========================================================================
    logic local_reset_n;

    always_ff @(posedge clk) begin
      local_reset_n <= reset_n;
    end

    assign slice_reset_n[slice] = local_reset_n;

    // ========================================================================
    // Data at T1 to T3
    // ========================================================================
    logic                  read_clk;
    logic                  decision_clk;
    logic                  request_clk;
    logic [SLICE_BITS-1:0] read_data;
    logic [SLICE_BITS-1:0] decision_data;
    logic [SLICE_BITS-1:0] request_data;

    agg_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    agg_clock_gate u_decision_gate (
      .clk         (clk),
      .enable      (decision_enable),
      .test_enable (scan_en),
      .gated_clk   (decision_clk)
    );

    agg_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_enable),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= flit_data[slice];
    end

    always_ff @(posedge decision_clk) begin
      decision_data <= read_data;
    end

    always_ff @(posedge request_clk) begin
      request_data <= decision_data;
    end

    assign req_data[slice] = request_data;

    // ========================================================================
    // T3 request
    // ========================================================================
    logic                request_valid_copy;
    logic                request_accumulate_copy;
    logic                request_emit_copy;
    logic [ROW_BITS-1:0] request_row_copy;

    always_ff @(posedge clk) begin
      if (!local_reset_n) begin
        request_valid_copy <= 1'b0;
      end else begin
        request_valid_copy <= request_valid;
      end
    end

    always_ff @(posedge clk) begin
      request_accumulate_copy <= request_accumulate;
      request_emit_copy       <= request_emit;
      request_row_copy        <= request_row;
    end

    assign req_valid[slice]      = request_valid_copy;
    assign req_accumulate[slice] = request_accumulate_copy;
    assign req_emit[slice]       = request_emit_copy;
    assign req_row[slice]        = request_row_copy;
  end

endmodule
