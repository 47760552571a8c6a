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

  // Pins of every instance at its last edge, by enrolment number. Only the
  // enrolment order tells instances apart, because netlists rename them.
  localparam int PIN_SLOTS = 64;

  int unsigned  instances     = 0;
  int unsigned  read_records  = 0;
  int unsigned  write_records = 0;
  logic         read_recorded  [PIN_SLOTS];
  logic         read_enable    [PIN_SLOTS];
  logic [6:0]   read_address   [PIN_SLOTS];
  logic         write_recorded [PIN_SLOTS];
  logic         write_enable   [PIN_SLOTS];
  logic [6:0]   write_address  [PIN_SLOTS];
  logic [63:0]  write_data     [PIN_SLOTS];
  logic [63:0]  write_mask     [PIN_SLOTS];

  function automatic int unsigned enroll();
    instances++;
    return instances - 1;
  endfunction

  function automatic void record_read(input int unsigned identity, input logic enable, input logic [6:0] address);
    read_records++;
    read_recorded[identity % PIN_SLOTS] = 1'b1;
    read_enable[identity % PIN_SLOTS] = enable;
    read_address[identity % PIN_SLOTS] = address;
  endfunction

  function automatic void record_write(input int unsigned identity, input logic enable, input logic [6:0] address,
                                       input logic [63:0] data, input logic [63:0] mask);
    write_records++;
    write_recorded[identity % PIN_SLOTS] = 1'b1;
    write_enable[identity % PIN_SLOTS] = enable;
    write_address[identity % PIN_SLOTS] = address;
    write_data[identity % PIN_SLOTS] = data;
    write_mask[identity % PIN_SLOTS] = mask;
  endfunction

  function automatic void clear_pins();
    read_records = 0;
    write_records = 0;
    for (int slot = 0; slot < PIN_SLOTS; slot++) begin
      read_recorded[slot] = 1'b0;
      write_recorded[slot] = 1'b0;
    end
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
  int unsigned identity;

  initial begin
    identity = fakeregfile_128x64_reads::enroll();
  end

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

  // Pins at every edge
  // Enables low included, so that the testbench can judge the address and data pins while the macro ignores them.
  always @(posedge rclk) begin
    fakeregfile_128x64_reads::record_read(identity, ren_in, raddr_in);
  end

  always @(posedge wclk) begin
    fakeregfile_128x64_reads::record_write(identity, wen_in, waddr_in, wdata_in, wmask_in);
  end

endmodule
