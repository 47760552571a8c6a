// ============================================================================
// agg_engine_xcheck_tb.sv : unknown engine control outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module agg_engine_xcheck_tb;

  import agg_pkg::*;

  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  RING_RESET_CYCLES = 12;
  localparam int  CORE_CHECK_CYCLES = 256;
  localparam int  RING_CHECK_CYCLES = 80;
  localparam real RING_PERIOD_NS    = 4.0;
  localparam real RING_OFFSET_NS    = 0.3;
  localparam int  MAX_REPORTS       = 10;

  logic                 core_clk   = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 ring_clk   = 1'b0;
  logic                 ring_rst_n = 1'b0;

  logic                 in_ready;
  logic                 out_valid;
  logic [FLIT_BITS-1:0] out_data;
  logic                 out_last;
  logic [SLOT_BITS-1:0] out_slot;
  logic                 out_parity;
  logic [3:0]           out_group;
  logic                 ring_out_valid;
  logic [31:0]          ring_out_data;
  logic [8:0]           scan_out;

  real                  period_ns;
  int                   unknowns;
  int                   ready_cycles;

  agg_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        ('0),
    .in_last        (1'b0),
    .in_slot        ('0),
    .in_parity      (1'b0),
    .in_rank        ('0),
    .in_group       ('0),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_slot       (out_slot),
    .out_parity     (out_parity),
    .out_group      (out_group),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Clocks
  // The ring clock starts off the core clock's grid, as the two are
  // asynchronous.
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  function automatic void report(string name, string value);
    unknowns++;
    if (unknowns <= MAX_REPORTS) begin
      $display("%0t: %s is %s", $time, name, value);
    end
  endfunction

  // Core outputs
  task automatic check_core();
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (CORE_CHECK_CYCLES) begin
      @(negedge core_clk);
      if (in_ready === 1'b1) begin
        ready_cycles++;
      end
      if ($isunknown(in_ready)) begin
        report("in_ready", $sformatf("%b", in_ready));
      end
      if ($isunknown(out_valid)) begin
        report("out_valid", $sformatf("%b", out_valid));
      end
      if ($isunknown(out_last)) begin
        report("out_last", $sformatf("%b", out_last));
      end
      if (out_valid === 1'b1) begin
        if ($isunknown(out_slot)) begin
          report("out_slot", $sformatf("%b", out_slot));
        end
        if ($isunknown(out_parity)) begin
          report("out_parity", $sformatf("%b", out_parity));
        end
        if ($isunknown(out_group)) begin
          report("out_group", $sformatf("%b", out_group));
        end
      end
    end
  endtask

  // Ring outputs
  task automatic check_ring();
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_CHECK_CYCLES) begin
      @(negedge ring_clk);
      if ($isunknown(ring_out_valid)) begin
        report("ring_out_valid", $sformatf("%b", ring_out_valid));
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    unknowns = 0;
    ready_cycles = 0;
    #0.1;
    $display("before the first clock edge: in_ready %b, out_valid %b, out_last %b, ring_out_valid %b",
             in_ready, out_valid, out_last, ring_out_valid);
    fork
      check_core();
      check_ring();
    join

    $display("core outputs checked for %0d cycles and ring_out_valid for %0d after reset, %0d unknown",
             CORE_CHECK_CYCLES, RING_CHECK_CYCLES, unknowns);
    $display("in_ready high in %0d of %0d core cycles after reset", ready_cycles, CORE_CHECK_CYCLES);
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown control outputs after reset", unknowns);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
