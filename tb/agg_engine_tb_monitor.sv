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

  // A release this close to a core edge may be seen at either side of it
  localparam real EDGE_MARGIN_NS = 0.05;

  // The reset passes in_data to out_data from the second edge after the pin
  // falls, which reaches out_data eleven edges later
  localparam int PASS_START = 2 + LATENCY;
  localparam int HISTORY    = 16;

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
  longint fall_edge;
  logic   release_between;
  real    edge_time;
  real    edge_spacing;

  initial begin
    in_reset            = 1'b1;
    released            = 1'b0;
    release_edge        = 0;
    hold_until          = 0;
    ready_rise_edge     = 0;
    first_transfer_edge = 0;
    result_length       = 0;
    fall_edge           = 1;
    release_between     = 1'b0;
    edge_time           = 0.0;
    edge_spacing        = 0.0;
  end

  // in_ready must fall with the pin, before any edge
  always @(negedge core_rst_n) begin
    core_reset_asserted(core_cycle);
    drop_lost_sideband(core_cycle);
    fall_edge     = (core_cycle < 1) ? 1 : core_cycle;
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

    // Release clear of both neighbouring edges
    release_between = ($realtime - edge_time >= EDGE_MARGIN_NS) &&
                      (edge_time + edge_spacing - $realtime >= EDGE_MARGIN_NS);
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
        if (released && release_between && (registered != release_edge + RISE_MIN)) begin
          report_miss($sformatf("in_ready rose %0d edges after a release between edges, expected %0d",
                                registered - release_edge, RISE_MIN));
        end
        in_reset        = 1'b0;
        ready_rise_edge = registered;
      end else if (in_ready !== 1'b0) begin
        report_miss("in_ready unknown in reset");
      end else if (released && (registered == release_edge + RISE_MAX + 1)) begin
        report_miss("in_ready did not rise after the core reset");
      end else if (released && release_between && (registered == release_edge + RISE_MIN)) begin
        report_miss($sformatf("in_ready still low %0d edges after a release between edges", RISE_MIN));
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
    expect_sideband(edge_number, index);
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
  // Output values in every cycle
  // ==========================================================================
  // out_data and the result sideband hold between the edges that change
  // them. From the edge that raises in_ready after a core reset, out_data
  // shows in_data of eleven edges before, and the sideband reads 0.
  typedef struct {
    longint               due;
    logic                 last;
    logic [SLOT_BITS-1:0] slot;
    logic                 parity;
    logic [3:0]           group;
  } sideband_t;

  logic [FLIT_BITS-1:0] in_history [HISTORY];
  sideband_t            sideband_due [$];
  logic [FLIT_BITS-1:0] held_data;
  sideband_t            held_sideband;

  initial begin
    held_data     = '0;
    held_sideband = '{due: 0, last: 1'b0, slot: '0, parity: 1'b0, group: '0};
  end

  function automatic void expect_sideband(input longint edge_number, input int index);
    sideband_t entry;

    entry.due    = edge_number + LATENCY;
    entry.last   = in_last || (index == MAX_FLITS - 1);
    entry.slot   = in_slot;
    entry.parity = in_parity;
    entry.group  = in_group;
    sideband_due.push_back(entry);
  endfunction

  // Flits whose edge t+11 falls in the reset are lost
  function automatic void drop_lost_sideband(input longint edge_number);
    while ((sideband_due.size() > 0) && (sideband_due[sideband_due.size() - 1].due > edge_number)) begin
      void'(sideband_due.pop_back());
    end
  endfunction

  // The write of a reset adds -0.0, which keeps every value but a NaN
  function automatic logic [FLIT_BITS-1:0] reset_pass(input logic [FLIT_BITS-1:0] data);
    logic [FLIT_BITS-1:0] passed;
    logic [15:0]          element;

    for (int lane = 0; lane < lane_count; lane++) begin
      element = data[16*lane +: 16];
      passed[16*lane +: 16] = ((element[14:7] == 8'hFF) && (element[6:0] != '0)) ? 16'h7FC0 : element;
    end
    return passed;
  endfunction

  function automatic void compare_data(input string when, input logic [FLIT_BITS-1:0] expected);
    if (out_data !== expected) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        if (out_data[16*lane +: 16] !== expected[16*lane +: 16]) begin
          report_miss($sformatf("out_data %s: lane %0d is %h, expected %h", when, lane, out_data[16*lane +: 16],
                                expected[16*lane +: 16]));
          break;
        end
      end
    end
  endfunction

  function automatic void compare_sideband(input string when, input sideband_t expected);
    if ((out_last !== expected.last) || (out_slot !== expected.slot) || (out_parity !== expected.parity) ||
        (out_group !== expected.group)) begin
      report_miss($sformatf("sideband %s: last %b slot %0d parity %b group %0d, expected %b %0d %b %0d", when,
                            out_last, out_slot, out_parity, out_group, expected.last, expected.slot,
                            expected.parity, expected.group));
    end
  endfunction

  function automatic void take_outputs();
    held_data            = out_data;
    held_sideband.last   = out_last;
    held_sideband.slot   = out_slot;
    held_sideband.parity = out_parity;
    held_sideband.group  = out_group;
  endfunction

  // Called before check_ready, so that in_reset still tells the edges of the
  // internal reset from the edge that releases it
  function automatic void check_outputs(input longint edge_number);
    longint    registered;
    sideband_t expected;
    sideband_t zero;

    registered = edge_number - 1;
    zero       = '{due: registered, last: 1'b0, slot: '0, parity: 1'b0, group: '0};

    // Edge that raises in_ready
    if (in_reset && (in_ready === 1'b1)) begin
      compare_data("after the core reset", reset_pass(in_history[(registered - LATENCY) % HISTORY]));
      compare_sideband("after the core reset", zero);
      take_outputs();
      return;
    end

    // Internal reset. The sideband is not specified in it, nor is out_data
    // before the pass of the reset reaches it, because the stages still hold
    // flits from before the reset whose operand is then left free.
    if (in_reset && (registered > fall_edge)) begin
      if (registered >= fall_edge + PASS_START) begin
        compare_data("in the core reset", reset_pass(in_history[(registered - LATENCY) % HISTORY]));
      end
      take_outputs();
      return;
    end

    // Between resets
    if ((sideband_due.size() > 0) && (sideband_due[0].due < registered)) begin
      report_miss($sformatf("bench error: sideband due at edge %0d not checked", sideband_due[0].due));
      void'(sideband_due.pop_front());
    end
    if ((sideband_due.size() > 0) && (sideband_due[0].due == registered)) begin
      expected = sideband_due.pop_front();
      compare_sideband($sformatf("at edge t+%0d", LATENCY), expected);
    end else begin
      compare_sideband("held", held_sideband);
    end
    if (out_valid !== 1'b1) begin
      compare_data("held", held_data);
    end
    take_outputs();
  endfunction

  // ==========================================================================
  // Every edge
  // ==========================================================================
  always @(posedge core_clk) begin
    core_cycle++;
    edge_spacing = $realtime - edge_time;
    edge_time    = $realtime;
    in_history[core_cycle % HISTORY] = in_data;
    if (core_cycle >= CHECK_START) begin
      check_outputs(core_cycle);
      check_ready(core_cycle);
      check_results(core_cycle);
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        take_transfer(core_cycle);
      end
    end
  end

endmodule
