// ============================================================================
// agg_ring_crossing.sv : ring to core register access crossing
// ============================================================================
module agg_ring_crossing (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [15:0] access_wdata,
  output logic        access_idle,
  output logic        access_finish,
  output logic        access_abandoned,
  output logic [7:0]  held_address,
  output logic [15:0] held_read_data,
  output logic        core_in_reset,

  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_done,
  input  logic [15:0] reg_rdata
);

  // ==========================================================================
  // Ring side
  // ==========================================================================
  logic        request;
  logic        held_write;
  logic [15:0] held_wdata;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        in_reset;
  logic        in_reset_sync;
  logic [1:0]  ring_settle;
  logic        ring_settled;
  logic        acknowledge_seen;
  logic        abandon;
  logic [15:0] core_read_data;

  agg_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  agg_sync u_in_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (in_reset),
    .q     (in_reset_sync)
  );

  // The synchronizers read zero for two cycles after a ring reset. No access
  // starts until they show the core's real state, to avoid taking a stale
  // acknowledge as the answer to a new request.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_settle <= 2'b00;
    end else begin
      ring_settle <= {ring_settle[0], 1'b1};
    end
  end

  assign ring_settled = ring_settle[1];

  // Handshake state
  assign acknowledge_seen = request & acknowledge_sync;
  assign abandon          = request & !acknowledge_sync & in_reset_sync;
  assign access_finish    = acknowledge_seen | abandon;
  assign access_abandoned = !acknowledge_sync;
  assign access_idle      = ring_reset_n & ring_settled & !request & !acknowledge_sync;
  assign core_in_reset    = ring_settled & in_reset_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (access_start) begin
      request <= 1'b1;
    end else if (access_finish) begin
      request <= 1'b0;
    end
  end

  // Held request fields
  always_ff @(posedge ring_clk) begin
    if (access_start) begin
      held_write   <= access_write;
      held_address <= access_address;
      held_wdata   <= access_wdata;
    end
  end

  // Read data copy
  always_ff @(posedge ring_clk) begin
    if (acknowledge_seen) begin
      held_read_data <= core_read_data;
    end else if (abandon) begin
      held_read_data <= 16'h0000;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================
  logic       request_sync;
  logic [1:0] core_settle;
  logic       armed;
  logic       pending;
  logic       core_start;
  logic       complete;

  agg_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (request),
    .q     (request_sync)
  );

  // Core reset indication
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // The request synchronizer reads zero for two cycles after a core reset,
  // which is not a real low. The detector arms only on a low seen after that,
  // so a request held across the reset is never taken as a new one.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_settle <= 2'b00;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
    end
  end

  assign core_start = armed & request_sync & !pending;
  assign complete   = pending & reg_done;

  // Request detector
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
    end else if (core_start) begin
      armed <= 1'b0;
    end else if (core_settle[1] & !request_sync) begin
      armed <= 1'b1;
    end
  end

  // Register access
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pending <= 1'b0;
    end else if (core_start) begin
      pending <= 1'b1;
    end else if (complete) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= core_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_start) begin
      reg_write <= held_write;
      reg_addr  <= held_address;
      reg_wdata <= held_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (complete) begin
      core_read_data <= reg_write ? 16'h0000 : reg_rdata;
    end
  end

  // Acknowledge
  // A request that went low before the access completed was dropped by a ring
  // reset. It gets no acknowledge, so the ring side never sees one that
  // belongs to no request of its own.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
    end else if (complete & request_sync & !armed) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
