// ============================================================================
// agg_engine_tb_driver.sv : contribution flit driver of the ingress
// ============================================================================
`timescale 1ns / 1ps

module agg_engine_tb_driver
  import agg_pkg::*;
  import agg_engine_tb_model::*;
  import agg_engine_tb_traffic::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 in_ready,
  output logic                 in_valid,
  output logic [FLIT_BITS-1:0] in_data,
  output logic                 in_last,
  output logic [SLOT_BITS-1:0] in_slot,
  output logic                 in_parity,
  output logic [3:0]           in_rank,
  output logic [3:0]           in_group
);

  // Inputs change this long after an edge, never on it
  localparam real DRIVE_DELAY_NS = 0.2;

  // Noise follows the drive point, so that it sees the flit driven there
  localparam real NOISE_DELAY_NS = 0.25;

  // Set by the bench to give up the packet in progress, and to stop a plan
  logic    abort;
  logic    stop;
  realtime drive_time;

  initial begin
    abort      = 1'b0;
    stop       = 1'b0;
    drive_time = -1.0;
    idle_inputs();
  end

  // Inputs carry noise while in_valid is low, which the design must ignore
  task automatic idle_inputs();
    in_valid  = 1'b0;
    in_data   = {16{next_random()}};
    in_last   = next_random() % 2 == 0;
    in_slot   = SLOT_BITS'(next_random());
    in_parity = next_random() % 2 == 0;
    in_rank   = 4'(next_random());
    in_group  = 4'(next_random());
  endtask

  task automatic next_drive_point();
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    drive_time = $realtime;
  endtask

  // The monitor has counted a transfer at the edge just passed
  function automatic logic taken();
    return last_transfer_edge == core_cycle;
  endfunction

  task automatic drive_flit(input logic [FLIT_BITS-1:0] data, input logic last);
    flit_data = data;
    in_valid  = 1'b1;
    in_data   = data;
    in_last   = last;
    in_slot   = packet_slot;
    in_parity = packet_parity;
    in_rank   = packet_rank;
    in_group  = packet_group;
  endtask

  // ==========================================================================
  // Noise
  // ==========================================================================
  // The inputs change in every cycle while in_valid is low, and in_data also
  // while a core reset holds in_ready low, so that the value that the reset
  // passes to out_data differs from every flit before it. A flit that waits
  // through the reset gets its data back once in_ready rises. The noise has
  // a generator of its own, which leaves the traffic of each run as it was.
  logic [FLIT_BITS-1:0] flit_data;
  logic [63:0]          noise_state;
  logic                 resetting;

  function automatic logic [31:0] next_noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[47:16];
  endfunction

  function automatic logic [FLIT_BITS-1:0] noise_flit();
    logic [FLIT_BITS-1:0] flit;

    for (int word = 0; word < FLIT_BITS / 32; word++) begin
      flit[32*word +: 32] = next_noise();
    end
    return flit;
  endfunction

  initial begin
    flit_data   = '0;
    noise_state = 64'h6A09_E667_F3BC_C908;
    resetting   = 1'b1;
  end

  always @(negedge core_rst_n) begin
    resetting = 1'b1;
  end

  always @(posedge core_clk) begin
    #(NOISE_DELAY_NS);
    if (resetting && (core_rst_n === 1'b1) && (in_ready === 1'b1)) begin
      resetting = 1'b0;
      if (in_valid === 1'b1) begin
        in_data = flit_data;
      end
    end
    if (resetting || (in_valid !== 1'b1)) begin
      in_data = noise_flit();
    end
    if (in_valid !== 1'b1) begin
      in_last   = next_noise() % 2 == 0;
      in_slot   = SLOT_BITS'(next_noise());
      in_parity = next_noise() % 2 == 0;
      in_rank   = 4'(next_noise());
      in_group  = 4'(next_noise());
    end
  end

  // ==========================================================================
  // Server
  // ==========================================================================
  // One process drives every packet and runs every schedule, and the tasks
  // below only hand it their request, so that the simulator compiles the
  // flit loop and the schedule once. A packet follows the previous one
  // without a gap.
  localparam int COMMAND_PACKET = 0;
  localparam int COMMAND_MAKE   = 1;
  localparam int COMMAND_LONG   = 2;
  localparam int COMMAND_PLAN   = 3;

  logic   command_pending;
  int     command;
  int     command_slot;
  logic   command_parity;
  int     command_rank;
  int     command_group;
  int     command_length;
  int     command_outcome;
  longint command_limit;

  initial begin
    command_pending = 1'b0;
    forever begin
      wait (command_pending === 1'b1);
      case (command)
        COMMAND_MAKE: begin
          make_packet(command_slot, command_parity, command_rank, command_group, command_length, VALUES_NORMAL,
                      command_outcome);
          transmit();
        end
        COMMAND_LONG: transmit_long();
        COMMAND_PLAN: schedule();
        default:      transmit();
      endcase
      command_pending = 1'b0;
    end
  end

  task automatic hand_over(input int kind);
    if (command_pending === 1'b1) begin
      report_miss("bench error: two driver requests at once");
    end
    command         = kind;
    command_pending = 1'b1;
    wait (command_pending === 1'b0);
  endtask

  // ==========================================================================
  // Packets
  // ==========================================================================
  task automatic transmit();
    expected_outcomes.push_back(packet_expect);
    if ($realtime != drive_time) begin
      next_drive_point();
    end
    for (int index = 0; index < packet_length; index++) begin
      for (int gap = 0; gap < packet_gap[index]; gap++) begin
        idle_inputs();
        next_drive_point();
      end
      drive_flit(packet_data[index], index == packet_length - 1);
      do begin
        next_drive_point();
        if (abort && !taken()) begin
          idle_inputs();
          return;
        end
      end while (!taken());
      idle_inputs();
    end
  endtask

  // Long packets reuse the flits of the buffer
  task automatic transmit_long();
    make_packet(command_slot, command_parity, command_rank, command_group, 1, VALUES_NORMAL, OUTCOME_ANY);
    expected_outcomes.push_back(OUTCOME_ANY);
    if ($realtime != drive_time) begin
      next_drive_point();
    end
    for (int index = 0; index < command_length; index++) begin
      drive_flit(packet_data[index % MAX_PACKET], index == command_length - 1);
      do begin
        next_drive_point();
      end while (!taken());
    end
    idle_inputs();
  endtask

  // The packet buffer as it stands
  task automatic send_packet();
    hand_over(COMMAND_PACKET);
  endtask

  task automatic send(input int slot, input logic parity, input int rank, input int group, input int length,
                      input int outcome);
    command_slot    = slot;
    command_parity  = parity;
    command_rank    = rank;
    command_group   = group;
    command_length  = length;
    command_outcome = outcome;
    hand_over(COMMAND_MAKE);
  endtask

  task automatic send_long_packet(input int length, input int slot, input logic parity, input int rank,
                                  input int group);
    command_slot   = slot;
    command_parity = parity;
    command_rank   = rank;
    command_group  = group;
    command_length = length;
    hand_over(COMMAND_LONG);
  endtask

  // ==========================================================================
  // Schedules
  // ==========================================================================
  // Runs the round schedule until the edge limit, then lets open rounds finish
  task automatic schedule();
    stop = 1'b0;
    while ((core_cycle < command_limit) && !stop) begin
      if (plan_next(core_cycle, 1'b1)) begin
        transmit();
      end else begin
        next_drive_point();
      end
    end
    while (!plan_idle() && !stop) begin
      if (plan_next(core_cycle, 1'b0)) begin
        transmit();
      end else begin
        next_drive_point();
      end
    end
  endtask

  task automatic run_plan(input longint edge_limit);
    command_limit = edge_limit;
    hand_over(COMMAND_PLAN);
  endtask

endmodule
