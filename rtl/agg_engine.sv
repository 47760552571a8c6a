// ============================================================================
// agg_engine.sv : reduction engine top
// ============================================================================
module agg_engine
  import agg_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [FLIT_BITS-1:0] in_data,
  input  logic                 in_last,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic                 in_parity,
  input  logic [3:0]           in_rank,
  input  logic [3:0]           in_group,

  output logic                 out_valid,
  output logic [FLIT_BITS-1:0] out_data,
  output logic                 out_last,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic                 out_parity,
  output logic [3:0]           out_group,

  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_in_valid,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [31:0]          ring_out_data,

  input  logic                 scan_en,
  input  logic [8:0]           scan_in,
  output logic [8:0]           scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================
  logic core_reset_sync_n;
  logic core_reset_n;
  logic core_reset_n_next;

  agg_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .rst_sync_n (core_reset_sync_n)
  );

  agg_reset_stretch u_core_reset_stretch (
    .clk          (core_clk),
    .reset_sync_n (core_reset_sync_n),
    .reset_n      (core_reset_n),
    .reset_n_next (core_reset_n_next)
  );

  // ==========================================================================
  // Ingress at T0
  // ==========================================================================
  logic                                  flit_valid;
  logic                                  flit_head;
  logic [3:0]                            flit_index;
  logic                                  flit_last;
  logic [SLOT_BITS-1:0]                  flit_slot;
  logic                                  flit_parity;
  logic [3:0]                            flit_rank;
  logic [3:0]                            flit_group;
  logic [NUM_SLICES-1:0][SLICE_BITS-1:0] flit_data;

  agg_ingress u_ingress (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .reset_n_next (core_reset_n_next),
    .reset_sync_n (core_reset_sync_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .in_slot      (in_slot),
    .in_parity    (in_parity),
    .in_rank      (in_rank),
    .in_group     (in_group),
    .flit_valid   (flit_valid),
    .flit_head    (flit_head),
    .flit_index   (flit_index),
    .flit_last    (flit_last),
    .flit_slot    (flit_slot),
    .flit_parity  (flit_parity),
    .flit_rank    (flit_rank),
    .flit_group   (flit_group),
    .flit_data    (flit_data)
  );

  // ==========================================================================
  // Slot state at T1 and T2
  // ==========================================================================
  logic                                     mask_write;
  logic [3:0]                               mask_group;
  logic [NUM_RANKS-1:0]                     mask_data;
  logic                                     slot_clear;
  logic [SLOT_BITS-1:0]                     clear_slot;
  logic [NUM_GROUPS-1:0][NUM_RANKS-1:0]     group_mask;
  logic [1:0][NUM_SLOTS-1:0][NUM_RANKS-1:0] slot_bitmap;
  logic [1:0][NUM_SLOTS-1:0]                slot_closed;
  logic                                     read_valid;
  logic                                     read_head;
  logic                                     request_valid;
  logic                                     request_accumulate;
  logic                                     request_emit;
  logic [ROW_BITS-1:0]                      request_row;
  logic                                     result_last;
  logic [SLOT_BITS-1:0]                     result_slot;
  logic                                     result_parity;
  logic [3:0]                               result_group;
  logic                                     drop_range;
  logic                                     drop_member;
  logic                                     drop_closed;
  logic                                     drop_duplicate;
  logic                                     drop_length;

  agg_slot_state u_slot_state (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .flit_valid         (flit_valid),
    .flit_head          (flit_head),
    .flit_index         (flit_index),
    .flit_last          (flit_last),
    .flit_slot          (flit_slot),
    .flit_parity        (flit_parity),
    .flit_rank          (flit_rank),
    .flit_group         (flit_group),
    .mask_write         (mask_write),
    .mask_group         (mask_group),
    .mask_data          (mask_data),
    .slot_clear         (slot_clear),
    .clear_slot         (clear_slot),
    .group_mask         (group_mask),
    .slot_bitmap        (slot_bitmap),
    .slot_closed        (slot_closed),
    .read_valid         (read_valid),
    .read_head          (read_head),
    .request_valid      (request_valid),
    .request_accumulate (request_accumulate),
    .request_emit       (request_emit),
    .request_row        (request_row),
    .result_last        (result_last),
    .result_slot        (result_slot),
    .result_parity      (result_parity),
    .result_group       (result_group),
    .drop_range         (drop_range),
    .drop_member        (drop_member),
    .drop_closed        (drop_closed),
    .drop_duplicate     (drop_duplicate),
    .drop_length        (drop_length)
  );

  // ==========================================================================
  // Registers and ring
  // ==========================================================================
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_done;
  logic [15:0] reg_rdata;

  agg_registers u_registers (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .head_at_read     (flit_head),
    .head_at_decision (read_head),
    .drop_range       (drop_range),
    .drop_member      (drop_member),
    .drop_closed      (drop_closed),
    .drop_duplicate   (drop_duplicate),
    .drop_length      (drop_length),
    .group_mask       (group_mask),
    .slot_bitmap      (slot_bitmap),
    .slot_closed      (slot_closed),
    .mask_write       (mask_write),
    .mask_group       (mask_group),
    .mask_data        (mask_data),
    .slot_clear       (slot_clear),
    .clear_slot       (clear_slot)
  );

  agg_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en)
  );

  // ==========================================================================
  // Dispatch at T3
  // ==========================================================================
  logic [NUM_SLICES-1:0]                 slice_reset_n;
  logic [NUM_SLICES-1:0]                 req_valid;
  logic [NUM_SLICES-1:0]                 req_accumulate;
  logic [NUM_SLICES-1:0]                 req_emit;
  logic [NUM_SLICES-1:0][ROW_BITS-1:0]   req_row;
  logic [NUM_SLICES-1:0][SLICE_BITS-1:0] req_data;

  agg_dispatch u_dispatch (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .flit_valid         (flit_valid),
    .flit_data          (flit_data),
    .read_valid         (read_valid),
    .request_valid      (request_valid),
    .request_accumulate (request_accumulate),
    .request_emit       (request_emit),
    .request_row        (request_row),
    .slice_reset_n      (slice_reset_n),
    .req_valid          (req_valid),
    .req_accumulate     (req_accumulate),
    .req_emit           (req_emit),
    .req_row            (req_row),
    .req_data           (req_data)
  );

  // ==========================================================================
  // Slices at T4 to T10
  // ==========================================================================
  logic [NUM_SLICES-1:0]                 rsp_valid;
  logic [NUM_SLICES-1:0][SLICE_BITS-1:0] rsp_data;
  logic [NUM_SLICES-1:0][3:0]            slice_scan_out;

  agg_slice u_slice_0 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_reset_n[0]),
    .req_valid      (req_valid[0]),
    .req_accumulate (req_accumulate[0]),
    .req_emit       (req_emit[0]),
    .req_row        (req_row[0]),
    .req_data       (req_data[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_data       (rsp_data[0]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out       (slice_scan_out[0])
  );

  agg_slice u_slice_1 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_reset_n[1]),
    .req_valid      (req_valid[1]),
    .req_accumulate (req_accumulate[1]),
    .req_emit       (req_emit[1]),
    .req_row        (req_row[1]),
    .req_data       (req_data[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_data       (rsp_data[1]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out       (slice_scan_out[1])
  );

  agg_slice u_slice_2 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_reset_n[2]),
    .req_valid      (req_valid[2]),
    .req_accumulate (req_accumulate[2]),
    .req_emit       (req_emit[2]),
    .req_row        (req_row[2]),
    .req_data       (req_data[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_data       (rsp_data[2]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out       (slice_scan_out[2])
  );

  agg_slice u_slice_3 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_reset_n[3]),
    .req_valid      (req_valid[3]),
    .req_accumulate (req_accumulate[3]),
    .req_emit       (req_emit[3]),
    .req_row        (req_row[3]),
    .req_data       (req_data[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_data       (rsp_data[3]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out       (slice_scan_out[3])
  );

  agg_slice u_slice_4 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_reset_n[4]),
    .req_valid      (req_valid[4]),
    .req_accumulate (req_accumulate[4]),
    .req_emit       (req_emit[4]),
    .req_row        (req_row[4]),
    .req_data       (req_data[4]),
    .rsp_valid      (rsp_valid[4]),
    .rsp_data       (rsp_data[4]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[4][2:0], scan_in[4]}),
    .scan_out       (slice_scan_out[4])
  );

  agg_slice u_slice_5 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_reset_n[5]),
    .req_valid      (req_valid[5]),
    .req_accumulate (req_accumulate[5]),
    .req_emit       (req_emit[5]),
    .req_row        (req_row[5]),
    .req_data       (req_data[5]),
    .rsp_valid      (rsp_valid[5]),
    .rsp_data       (rsp_data[5]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[5][2:0], scan_in[5]}),
    .scan_out       (slice_scan_out[5])
  );

  agg_slice u_slice_6 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_reset_n[6]),
    .req_valid      (req_valid[6]),
    .req_accumulate (req_accumulate[6]),
    .req_emit       (req_emit[6]),
    .req_row        (req_row[6]),
    .req_data       (req_data[6]),
    .rsp_valid      (rsp_valid[6]),
    .rsp_data       (rsp_data[6]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[6][2:0], scan_in[6]}),
    .scan_out       (slice_scan_out[6])
  );

  agg_slice u_slice_7 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_reset_n[7]),
    .req_valid      (req_valid[7]),
    .req_accumulate (req_accumulate[7]),
    .req_emit       (req_emit[7]),
    .req_row        (req_row[7]),
    .req_data       (req_data[7]),
    .rsp_valid      (rsp_valid[7]),
    .rsp_data       (rsp_data[7]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[7][2:0], scan_in[7]}),
    .scan_out       (slice_scan_out[7])
  );

  // ==========================================================================
  // Collector at T11
  // ==========================================================================
  agg_collector u_collector (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .request_valid (request_valid),
    .request_emit  (request_emit),
    .result_last   (result_last),
    .result_slot   (result_slot),
    .result_parity (result_parity),
    .result_group  (result_group),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_slot      (out_slot),
    .out_parity    (out_parity),
    .out_group     (out_group)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chain k leaves through slice k. Chain 8, through the ring-domain flops, is stitched in layout.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_scan
    assign scan_out[slice] = slice_scan_out[slice][3];
  end

  assign scan_out[8] = 1'b0;

endmodule
