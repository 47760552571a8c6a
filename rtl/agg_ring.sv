// ============================================================================
// agg_ring.sv : configuration ring node with its core crossing
// ============================================================================
module agg_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_done,
  input  logic [15:0] reg_rdata,

  // Scan flops are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic        ring_reset_n;
  logic        access_start;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_wdata;
  logic        access_idle;
  logic        access_finish;
  logic        access_abandoned;
  logic [7:0]  held_address;
  logic [15:0] held_read_data;
  logic        core_in_reset;

  agg_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_pin_n  (ring_rst_n),
    .rst_sync_n (ring_reset_n)
  );

  agg_ring_node u_node (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_idle      (access_idle),
    .access_finish    (access_finish),
    .access_abandoned (access_abandoned),
    .held_address     (held_address),
    .held_read_data   (held_read_data),
    .core_in_reset    (core_in_reset)
  );

  agg_ring_crossing u_crossing (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_idle      (access_idle),
    .access_finish    (access_finish),
    .access_abandoned (access_abandoned),
    .held_address     (held_address),
    .held_read_data   (held_read_data),
    .core_in_reset    (core_in_reset),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata)
  );

endmodule
