// ============================================================================
// agg_engine_tb_monitor.sv : ingress and egress port checker
// ============================================================================
`timescale 1ns / 1ps

module agg_engine_tb_monitor
  import agg_pkg::*;
  import agg_engine_tb_model::*;
(
  input logic                 core_clk,
  input logic                 core_rst_n,

  input logic                 in_valid,
  input logic                 in_ready,
  input logic [FLIT_BITS-1:0] in_data,
  input logic                 in_last,
  input logic [SLOT_BITS-1:0] in_slot,
  input logic                 in_parity,
  input logic [3:0]           in_rank,
  input logic [3:0]           in_group,

  input logic                 out_valid,
  input logic [FLIT_BITS-1:0] out_data,
  input logic                 out_last,
  input logic [SLOT_BITS-1:0] out_slot,
  input logic                 out_parity,
  input logic [3:0]           out_group
);

  // Release of the pin to the rise of in_ready: two synchronizer edges and
  // sixteen stretch edges, one more when the release falls near an edge
  localparam int RISE_MIN = 18;
  localparam int RISE_MAX = 20;

  localparam int CHECK_START = 3;

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  logic   in_reset;
  logic   released;
  longint release_edge;
  longint hold_until;
  longint ready_rise_edge;
  longint first_transfer_edge;
  int     result_length;

  initial begin
    in_reset            = 1'b1;
    released            = 1'b0;
    release_edge        = 0;
    hold_until          = 0;
    ready_rise_edge     = 0;
    first_transfer_edge = 0;
    result_length       = 0;
  end

  // in_ready must fall with the pin, before any edge
  always @(negedge core_rst_n) begin
    core_reset_asserted(core_cycle);
    in_reset      = 1'b1;
    released      = 1'b0;
    hold_until    = 0;
    result_length = 0;
    if (core_cycle >= CHECK_START) begin
      #0.01;
      if (in_ready !== 1'b0) begin
        report_miss("in_ready not low at once after core_rst_n fell");
      end
    end
  end

  always @(posedge core_rst_n) begin
    released     = 1'b1;
    release_edge = core_cycle;
  end

  // ==========================================================================
  // Ingress
  // ==========================================================================
  function automatic void check_ready(input longint edge_number);
    longint registered;

    registered = edge_number - 1;
    if (in_reset) begin
      if (in_ready === 1'b1) begin
        if (!released) begin
          report_miss("in_ready high while core_rst_n is low");
        end else if ((registered < release_edge + RISE_MIN) || (registered > release_edge + RISE_MAX)) begin
          report_miss($sformatf("in_ready rose %0d edges after the release, expected %0d to %0d",
                                registered - release_edge, RISE_MIN, RISE_MAX));
        end
        in_reset        = 1'b0;
        ready_rise_edge = registered;
      end else if (in_ready !== 1'b0) begin
        report_miss("in_ready unknown in reset");
      end else if (released && (registered == release_edge + RISE_MAX + 1)) begin
        report_miss("in_ready did not rise after the core reset");
      end
    end else if (in_ready !== (edge_number > hold_until)) begin
      report_miss($sformatf("in_ready is %b, expected %b", in_ready, edge_number > hold_until));
    end
  endfunction

  function automatic void take_transfer(input longint edge_number);
    int index;

    if (first_transfer_edge <= ready_rise_edge) begin
      first_transfer_edge = edge_number;
    end
    index = flit_index;
    take_flit(edge_number, in_data, in_last, in_slot, in_parity, in_rank, in_group);
    if (in_last && (index < HEAD_GAP - 1)) begin
      hold_until = edge_number + longint'(HEAD_GAP - 1 - index);
    end
  endfunction

  // ==========================================================================
  // Egress
  // ==========================================================================
  function automatic void compare_result(input result_t expected);
    if ((out_last !== expected.last) || (out_slot !== expected.slot) || (out_parity !== expected.parity) ||
        (out_group !== expected.group)) begin
      report_miss($sformatf("result sideband last %b slot %0d parity %b group %0d, expected %b %0d %b %0d",
                            out_last, out_slot, out_parity, out_group, expected.last, expected.slot,
                            expected.parity, expected.group));
    end
    if (expected.defined && (out_data !== expected.data)) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        if (out_data[16*lane +: 16] !== expected.data[16*lane +: 16]) begin
          report_miss($sformatf("result slot %0d lane %0d is %h, expected %h", expected.slot, lane,
                                out_data[16*lane +: 16], expected.data[16*lane +: 16]));
          break;
        end
      end
    end
  endfunction

  function automatic void log_result_flit();
    if (result_length == 0) begin
      result_start_log.push_back(core_cycle - 1);
    end
    result_length++;
    result_flits_seen++;
    if (out_last === 1'b1) begin
      result_length_log.push_back(result_length);
      result_slot_log.push_back(int'(out_slot));
      result_length = 0;
    end
  endfunction

  function automatic void check_results(input longint edge_number);
    longint  registered;
    result_t expected;

    registered = edge_number - 1;
    while ((expected_results.size() > 0) && (expected_results[0].due < registered)) begin
      expected = expected_results.pop_front();
      if (!expected.optional) begin
        report_miss($sformatf("result flit of slot %0d due at edge %0d never left", expected.slot, expected.due));
      end
    end

    if ((expected_results.size() > 0) && (expected_results[0].due == registered)) begin
      expected = expected_results.pop_front();
      if (out_valid === 1'b1) begin
        compare_result(expected);
        log_result_flit();
      end else if (!expected.optional) begin
        report_miss($sformatf("result flit of slot %0d missing, out_valid is %b", expected.slot, out_valid));
      end
    end else if (out_valid !== 1'b0) begin
      report_miss($sformatf("unexpected result flit, out_valid %b slot %0d", out_valid, out_slot));
      log_result_flit();
    end
  endfunction

  // ==========================================================================
  // Every edge
  // ==========================================================================
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle >= CHECK_START) begin
      check_ready(core_cycle);
      check_results(core_cycle);
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        take_transfer(core_cycle);
      end
    end
  end

endmodule
