// ============================================================================
// agg_slice_xcheck_tb.sv : unknown slice control outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module agg_slice_xcheck_tb;

  import agg_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;
  localparam int MAX_REPORTS  = 10;

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rsp_valid;
  logic [63:0] rsp_data;
  logic [3:0]  scan_out;
  real         period_ns;
  int          unknowns;

  agg_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .req_valid      (1'b0),
    .req_accumulate (1'b0),
    .req_emit       (1'b0),
    .req_row        ('0),
    .req_data       ('0),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Clock
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Reset, then every cycle checked
  initial begin
    $timeformat(-9, 3, " ns", 0);
    unknowns = 0;
    #0.1;
    $display("before the first clock edge: rsp_valid %b", rsp_valid);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      if ($isunknown(rsp_valid)) begin
        unknowns++;
        if (unknowns <= MAX_REPORTS) begin
          $display("%0t: rsp_valid is %b", $time, rsp_valid);
        end
      end
    end

    $display("rsp_valid checked for %0d cycles after reset, %0d unknown", CHECK_CYCLES, unknowns);
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown control outputs after reset", unknowns);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
