// ============================================================================
// agg_reset_stretch.sv : internal core reset of sixteen cycles
// ============================================================================
module agg_reset_stretch (
  input  logic clk,
  input  logic reset_sync_n,
  output logic reset_n,
  output logic reset_n_next
);

  localparam int HOLD_CYCLES = 16;
  localparam int COUNT_BITS  = $clog2(HOLD_CYCLES);

  logic [COUNT_BITS-1:0] count;
  logic                  count_done;

  assign count_done   = count == COUNT_BITS'(HOLD_CYCLES - 1);
  assign reset_n_next = reset_sync_n & count_done;

  // Release comes HOLD_CYCLES edges after the synchronizer releases.
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      count   <= '0;
      reset_n <= 1'b0;
    end else begin
      if (!count_done) begin
        count <= count + COUNT_BITS'(1);
      end
      reset_n <= count_done;
    end
  end

endmodule
