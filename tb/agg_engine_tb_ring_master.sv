// ============================================================================
// agg_engine_tb_ring_master.sv : ring master, far engines and node checker
// ============================================================================
`timescale 1ns / 1ps

module agg_engine_tb_ring_master
  import agg_pkg::*;
  import agg_engine_tb_model::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  // The design is engine 0 of a ring of four. Engines 1 to 3 are behavioural
  // nodes that answer in the slot of the frame they take, so a response of
  // engine n reaches the master with hop count n - 3 modulo 16.
  localparam int ENGINES          = 4;
  localparam int RESPONSE_TIMEOUT = 200;
  localparam int RETRY_LIMIT      = 200;
  localparam int RELEASE_WAIT     = 4;
  localparam int CHECK_START      = 3;
  localparam real FRAME_HOLD_NS   = 0.5;

  localparam logic [1:0] OP_NONE     = 2'b00;
  localparam logic [1:0] STATUS_LOST = 2'b11;

  // ==========================================================================
  // State
  // ==========================================================================
  longint      ring_edge;
  int          reset_count;
  logic        reset_fell;
  int          reset_hold;
  int          edges_since_release;
  logic        effective;
  logic        previous_effective;
  logic        previous_valid;
  logic [31:0] previous_frame;

  // Checker of the design's node
  logic        node_outstanding;
  logic [31:0] node_frame;

  // Far engines 1 to 3, output registers
  logic        far_valid [1:ENGINES-1];
  logic [31:0] far_frame [1:ENGINES-1];

  // Frames at the master
  logic [31:0] responses [$];
  logic [31:0] foreign_frames [$];

  // Statistics
  int accepted_count;
  int answered_count;
  int forwarded_count;
  int busy_answers;
  int reset_answers;

  logic [31:0] noise;
  logic [31:0] idle_noise;
  logic [31:0] held_out_data;

  event    frame_sampled;
  realtime sampled_time;

  initial begin
    ring_edge           = 0;
    reset_count         = 0;
    reset_fell          = 1'b1;
    reset_hold          = 2;
    edges_since_release = 0;
    effective           = 1'b1;
    previous_effective  = 1'b1;
    previous_valid      = 1'b0;
    previous_frame      = '0;
    node_outstanding    = 1'b0;
    node_frame          = '0;
    accepted_count      = 0;
    answered_count      = 0;
    forwarded_count     = 0;
    busy_answers        = 0;
    reset_answers       = 0;
    for (int engine = 1; engine < ENGINES; engine++) begin
      far_valid[engine] = 1'b0;
      far_frame[engine] = '0;
    end
    noise         = 32'h2545_F491;
    idle_noise    = 32'hB5C0_FBCF;
    held_out_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  // ==========================================================================
  // Frames
  // ==========================================================================
  function automatic logic [31:0] make_frame(input logic [1:0] op, input logic [3:0] hop, input logic [7:0] address,
                                             input logic [15:0] data);
    return {op, hop, RING_STATUS_DONE, address, data};
  endfunction

  function automatic logic is_access(input logic [31:0] frame);
    return (frame[31:30] == RING_OP_WRITE) || (frame[31:30] == RING_OP_READ);
  endfunction

  // Busy or core-in-reset answer in the slot of the frame it refuses
  function automatic logic is_refusal(input logic [31:0] answer, input logic [31:0] frame);
    return (answer[31:26] == {RING_OP_RESPONSE, 4'd0}) && (answer[23:16] == frame[23:16]) &&
           (answer[15:0] == 16'h0000) &&
           ((answer[25:24] == RING_STATUS_BUSY) || (answer[25:24] == RING_STATUS_IN_RESET));
  endfunction

  function automatic logic is_answer(input logic [31:0] answer, input logic [31:0] frame);
    logic data_allowed;

    data_allowed = (answer[15:0] == 16'h0000) ||
                   ((answer[25:24] == RING_STATUS_DONE) && (frame[31:30] == RING_OP_READ));
    return (answer[31:26] == {RING_OP_RESPONSE, 4'd0}) && (answer[23:16] == frame[23:16]) && data_allowed &&
           ((answer[25:24] == RING_STATUS_DONE) || (answer[25:24] == RING_STATUS_IN_RESET));
  endfunction

  // A far engine takes an access with hop count 0 and discards operation 00
  function automatic void far_engine(input logic valid, input logic [31:0] frame, output logic out_valid,
                                     output logic [31:0] out_frame);
    out_valid = 1'b0;
    out_frame = '0;
    if (valid && (frame[31:30] != OP_NONE)) begin
      out_valid = 1'b1;
      if (is_access(frame) && (frame[29:26] == 4'd0)) begin
        out_frame = {RING_OP_RESPONSE, 4'd0, RING_STATUS_DONE, frame[23:16], 16'h0000};
      end else begin
        out_frame = {frame[31:30], frame[29:26] - 4'd1, frame[25:0]};
      end
    end
  endfunction

  // ==========================================================================
  // Node checker
  // ==========================================================================
  // The output sampled at an edge was registered at the previous edge from
  // the input sampled there.
  function automatic void check_slot(input logic valid, input logic [31:0] frame);
    logic taken;
    logic passes;

    taken         = valid && is_access(frame) && (frame[29:26] == 4'd0);
    passes        = valid && (frame[31:30] != OP_NONE) && !taken;

    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      report_miss("ring_out_valid unknown");
    end else if (passes) begin
      if ((ring_out_valid !== 1'b1) || (ring_out_data !== {frame[31:30], frame[29:26] - 4'd1, frame[25:0]})) begin
        report_miss($sformatf("frame %h left as %b %h, expected it forwarded", frame, ring_out_valid,
                              ring_out_data));
      end
      forwarded_count++;
    end else if (taken) begin
      if (ring_out_valid === 1'b1) begin
        if (!is_refusal(ring_out_data, frame)) begin
          report_miss($sformatf("taken frame %h answered with %h", frame, ring_out_data));
        end
      end else begin
        if (node_outstanding) begin
          report_miss($sformatf("node took frame %h while the answer of %h was pending", frame, node_frame));
        end
        node_outstanding = 1'b1;
        node_frame       = frame;
        accepted_count++;
      end
    end else if (ring_out_valid === 1'b1) begin
      if (node_outstanding && is_answer(ring_out_data, node_frame)) begin
        node_outstanding = 1'b0;
        answered_count++;
      end else begin
        report_miss($sformatf("unexpected frame %h from the node", ring_out_data));
      end
    end
  endfunction

  // ==========================================================================
  // Master input
  // ==========================================================================
  function automatic void receive(input logic [31:0] frame);
    if ((frame[31:30] == RING_OP_RESPONSE) && (frame[29:26] + 4'(ENGINES - 1) == 4'd0)) begin
      responses.push_back(frame);
    end else if ((foreign_frames.size() > 0) && (foreign_frames[0] == frame)) begin
      void'(foreign_frames.pop_front());
    end else begin
      report_miss($sformatf("unexpected frame %h at the master", frame));
    end
  endfunction

  // ==========================================================================
  // Every edge
  // ==========================================================================
  always @(negedge ring_rst_n) begin
    reset_fell          = 1'b1;
    edges_since_release = 0;
    reset_count++;
  end

  // The node sees the reset for two edges after the pin is released
  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_rst_n !== 1'b1) begin
      effective  = 1'b1;
      reset_hold = 2;
    end else begin
      if (reset_fell) begin
        reset_hold = 2;
      end
      effective = reset_hold > 0;
      if (reset_hold > 0) begin
        reset_hold--;
      end
    end
    edges_since_release = (ring_rst_n !== 1'b1 || reset_fell) ? 0 : edges_since_release + 1;
    reset_fell = 1'b0;

    // Design's node
    if (ring_edge >= CHECK_START) begin
      if (previous_effective) begin
        if (ring_out_valid !== 1'b0) begin
          report_miss("ring_out_valid not low while the node is in reset");
        end
        node_outstanding = 1'b0;
      end else begin
        check_slot(previous_valid, previous_frame);
      end
    end

    // ring_out_data holds while ring_out_valid is low. The ring reset leaves
    // it free up to the second edge after the release, because its register
    // has no reset and keeps taking the frames that arrive.
    if ((ring_edge >= CHECK_START) && !previous_effective && (ring_out_valid === 1'b0) &&
        (ring_out_data !== held_out_data)) begin
      report_miss($sformatf("ring_out_data changed from %h to %h with ring_out_valid low", held_out_data,
                            ring_out_data));
    end
    held_out_data = ring_out_data;

    // Far engines and master, reset with the ring
    if (effective) begin
      for (int engine = 1; engine < ENGINES; engine++) begin
        far_valid[engine] = 1'b0;
      end
      responses.delete();
      foreign_frames.delete();
    end else begin
      if (far_valid[ENGINES-1]) begin
        receive(far_frame[ENGINES-1]);
      end
      for (int engine = ENGINES - 1; engine > 1; engine--) begin
        far_engine(far_valid[engine-1], far_frame[engine-1], far_valid[engine], far_frame[engine]);
      end
      far_engine(ring_out_valid === 1'b1, ring_out_data, far_valid[1], far_frame[1]);
    end

    previous_effective = effective;
    previous_valid     = ring_in_valid;
    previous_frame     = ring_in_data;
  end

  // ==========================================================================
  // Sending
  // ==========================================================================
  // Frames change between edges, never on one, and a caller that sends the
  // next frame at once keeps the slots back to back. While idle the data
  // carry a write with hop count 0, which the node must ignore.
  task automatic send_frame(input logic [31:0] frame);
    ring_in_valid = 1'b1;
    ring_in_data  = frame;
    @(posedge ring_clk);
    sampled_time = $realtime;
    #(FRAME_HOLD_NS);
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    ring_in_valid = 1'b0;
    ring_in_data  = {RING_OP_WRITE, 4'd0, noise[25:0]};
    -> frame_sampled;
  endtask

  // Idle data change in every cycle, with a generator of their own so that
  // the frames of each run stay as they were
  always @(negedge ring_clk) begin
    if (ring_in_valid !== 1'b1) begin
      idle_noise   = idle_noise ^ (idle_noise << 13);
      idle_noise   = idle_noise ^ (idle_noise >> 17);
      idle_noise   = idle_noise ^ (idle_noise << 5);
      ring_in_data = idle_noise;
    end
  end

  task automatic wait_allowed();
    while ((ring_rst_n !== 1'b1) || (edges_since_release < RELEASE_WAIT)) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Accesses
  // ==========================================================================
  // One process makes every access and checks its answer, and the tasks
  // below only hand it the request, so that the simulator compiles the
  // access code once.
  localparam int MODE_TRY    = 0;
  localparam int MODE_ACCESS = 1;
  localparam int MODE_WRITE  = 2;
  localparam int MODE_READ   = 3;
  localparam int MODE_CHECK  = 4;

  logic        request_pending;
  int          request_mode;
  logic [1:0]  request_op;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic [1:0]  answer_status;
  logic [15:0] answer_data;

  initial begin
    request_pending = 1'b0;
    forever begin
      wait (request_pending === 1'b1);
      for (int tries = 0; tries < RETRY_LIMIT; tries++) begin
        serve_once();
        if ((request_mode == MODE_TRY) ||
            ((answer_status != RING_STATUS_BUSY) && (answer_status != RING_STATUS_IN_RESET))) begin
          break;
        end
        if (tries == RETRY_LIMIT - 1) begin
          report_miss($sformatf("access of address %h not done after %0d tries", request_address, RETRY_LIMIT));
        end
      end
      if ((request_mode >= MODE_WRITE) && (answer_status != RING_STATUS_DONE)) begin
        report_miss($sformatf("access of address %h ended with status %b", request_address, answer_status));
      end else if (request_mode == MODE_WRITE) begin
        register_write(request_address, request_data);
      end else if (request_mode >= MODE_READ) begin
        if ((request_mode == MODE_CHECK) && (answer_data !== register_read(request_address))) begin
          report_miss($sformatf("register %h reads %h, expected %h", request_address, answer_data,
                                register_read(request_address)));
        end
        register_read_done(request_address);
      end
      request_pending = 1'b0;
    end
  end

  // One try. A ring reset ends it without an answer (STATUS_LOST).
  task automatic serve_once();
    int          start_count;
    int          waited;
    logic [31:0] answer;

    answer_status = STATUS_LOST;
    answer_data   = '0;
    wait_allowed();
    if (responses.size() != 0) begin
      report_miss($sformatf("response %h without an access", responses[0]));
      responses.delete();
    end
    start_count = reset_count;
    send_frame(make_frame(request_op, 4'd0, request_address, request_data));
    waited = 0;
    while ((responses.size() == 0) && (reset_count == start_count) && (waited < RESPONSE_TIMEOUT)) begin
      @(negedge ring_clk);
      waited++;
    end
    if (reset_count != start_count) begin
      return;
    end
    if (responses.size() == 0) begin
      report_miss($sformatf("no response to the access of address %h", request_address));
      return;
    end
    answer        = responses.pop_front();
    answer_status = answer[25:24];
    answer_data   = answer[15:0];
    if (answer[23:16] != request_address) begin
      report_miss($sformatf("response %h carries another address than %h", answer, request_address));
    end
    if ((answer_data != 16'h0000) && ((answer_status != RING_STATUS_DONE) || (request_op == RING_OP_WRITE))) begin
      report_miss($sformatf("response %h carries data", answer));
    end
    if (answer_status == RING_STATUS_BUSY) begin
      busy_answers++;
    end else if (answer_status == RING_STATUS_IN_RESET) begin
      reset_answers++;
    end else if (answer_status != RING_STATUS_DONE) begin
      report_miss($sformatf("response %h with status 11", answer));
    end
  endtask

  task automatic request(input int mode, input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                         output logic [1:0] status, output logic [15:0] read_data);
    if (request_pending === 1'b1) begin
      report_miss("bench error: two ring accesses at once");
    end
    request_mode    = mode;
    request_op      = op;
    request_address = address;
    request_data    = data;
    request_pending = 1'b1;
    wait (request_pending === 1'b0);
    status    = answer_status;
    read_data = answer_data;
  endtask

  task automatic try_access(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                            output logic [1:0] status, output logic [15:0] read_data);
    request(MODE_TRY, op, address, data, status, read_data);
  endtask

  // Repeats a busy or core-in-reset answer at once
  task automatic access(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                        output logic [1:0] status, output logic [15:0] read_data);
    request(MODE_ACCESS, op, address, data, status, read_data);
  endtask

  // Must be done, and then updates the reference
  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [1:0]  status;
    logic [15:0] read_data;

    request(MODE_WRITE, RING_OP_WRITE, address, data, status, read_data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    logic [1:0] status;

    request(MODE_READ, RING_OP_READ, address, 16'h0000, status, value);
  endtask

  // Only for registers that no traffic in flight can change
  task automatic check_register(input logic [7:0] address);
    logic [1:0]  status;
    logic [15:0] value;

    request(MODE_CHECK, RING_OP_READ, address, 16'h0000, status, value);
  endtask

  // Writes on consecutive ring cycles, then matches the answers by address
  task automatic burst_write(input int count, input logic [15:0][7:0] addresses, input logic [15:0][15:0] values,
                             output logic [15:0][1:0] statuses);
    int          received;
    int          waited;
    int          match;
    logic [31:0] answer;
    logic [15:0] seen;

    wait_allowed();
    seen     = '0;
    received = 0;
    waited   = 0;
    statuses = '1;
    for (int index = 0; index < count; index++) begin
      send_frame(make_frame(RING_OP_WRITE, 4'd0, addresses[index], values[index]));
    end
    while ((received < count) && (waited < RESPONSE_TIMEOUT)) begin
      @(negedge ring_clk);
      waited++;
      while (responses.size() > 0) begin
        answer = responses.pop_front();
        match  = -1;
        for (int index = count - 1; index >= 0; index--) begin
          if (!seen[index] && (addresses[index] == answer[23:16])) begin
            match = index;
          end
        end
        if (match < 0) begin
          report_miss($sformatf("burst answer %h matches no frame", answer));
        end else begin
          seen[match]     = 1'b1;
          statuses[match] = answer[25:24];
          received++;
          busy_answers += (answer[25:24] == RING_STATUS_BUSY) ? 1 : 0;
        end
      end
    end
    if (received < count) begin
      report_miss($sformatf("burst of %0d frames got %0d answers", count, received));
    end
  endtask

  // A frame for the far engines or for no node, with the frame expected
  // back. Injection has a process of its own, so that it can send while an
  // access waits for its answer.
  logic        inject_pending;
  logic [31:0] inject_frame;
  logic        inject_returns;
  logic [31:0] inject_returned;

  initial begin
    inject_pending = 1'b0;
    forever begin
      wait (inject_pending === 1'b1);
      wait_allowed();
      if (inject_returns) begin
        foreign_frames.push_back(inject_returned);
      end
      send_frame(inject_frame);
      inject_pending = 1'b0;
    end
  end

  task automatic inject(input logic [31:0] frame, input logic returns, input logic [31:0] returned);
    if (inject_pending === 1'b1) begin
      report_miss("bench error: two injected frames at once");
    end
    inject_frame    = frame;
    inject_returns  = returns;
    inject_returned = returned;
    inject_pending  = 1'b1;
    wait (inject_pending === 1'b0);
  endtask

  task automatic wait_quiet();
    int waited;

    waited = 0;
    while (((foreign_frames.size() > 0) || node_outstanding) && (waited < RESPONSE_TIMEOUT)) begin
      @(negedge ring_clk);
      waited++;
    end
    wait_edges(ENGINES + 2);
    if ((foreign_frames.size() > 0) || node_outstanding || (responses.size() > 0)) begin
      report_miss("ring frames still outstanding at the end");
    end
  endtask

endmodule
