// ============================================================================
// agg_pkg.sv : engine-wide sizes and codes
// ============================================================================
package agg_pkg;

  // Sizing
  // The 48-slot derivative is built with AGG_NUM_SLOTS set to 48.
`ifdef AGG_NUM_SLOTS
  localparam int NUM_SLOTS   = `AGG_NUM_SLOTS;
`else
  localparam int NUM_SLOTS   = 32;
`endif
  localparam int SLOT_BITS   = $clog2(NUM_SLOTS);
  localparam int ROW_BITS    = SLOT_BITS + 4;
  localparam int NUM_RANKS   = 16;
  localparam int NUM_GROUPS  = 16;
  localparam int NUM_SLICES  = 8;
  localparam int SLICE_BITS  = 64;
  localparam int FLIT_BITS   = NUM_SLICES * SLICE_BITS;
  localparam int MAX_FLITS   = 8;
  localparam int HEAD_GAP    = 4;

  // Ring frame fields
  localparam logic [1:0] RING_OP_WRITE    = 2'b01;
  localparam logic [1:0] RING_OP_READ     = 2'b10;
  localparam logic [1:0] RING_OP_RESPONSE = 2'b11;

  localparam logic [1:0] RING_STATUS_DONE     = 2'b00;
  localparam logic [1:0] RING_STATUS_BUSY     = 2'b01;
  localparam logic [1:0] RING_STATUS_IN_RESET = 2'b10;

endpackage
