// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 128x64 register file
// ============================================================================

// Reads of every instance since the testbench last cleared them
package fakeregfile_128x64_reads;

  int unsigned  count     = 0;
  logic [127:0] addresses = '0;

  function automatic void note(input logic [6:0] address);
    count++;
    addresses[address] = 1'b1;
  endfunction

  function automatic void clear();
    count = 0;
    addresses = '0;
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Read port
  // A read of the row written on the same edge is undefined in the macro. The model returns the inverse of the
  // old word, so that a missing forward fails in every simulator.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      fakeregfile_128x64_reads::note(raddr_in);
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
