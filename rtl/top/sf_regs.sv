// =============================================================================
// sf_regs.sv : control and status registers, core side of ring
// =============================================================================

module sf_regs
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Events at the pins
  input  logic                  dec_sent,
  input  logic                  dec_bypass,
  input  logic                  snp_sent,
  input  logic                  gnt_sent,
  input  logic                  gnt_recalled,

  // Events from the slices
  input  logic [NUM_SLICES-1:0] stat_install,
  input  logic [NUM_SLICES-1:0] stat_protocol_error,
  input  logic [NUM_SLICES-1:0] stat_parity_error,

  // Control
  output logic                  cfg_filter_enable,
  output logic                  cfg_install_enable,
  output logic [NUM_SLICES-1:0] cfg_slice_fence,

  // Ring crossing, ring side held
  input  logic                  request_toggle,
  input  logic                  request_write,
  input  logic [7:0]            request_register,
  input  logic [7:0]            request_control,
  input  logic                  ring_ready,

  // Ring crossing, core side held
  output logic                  acknowledge_toggle,
  output logic [31:0]           response_data,
  output logic                  core_ready
);

  localparam int EVENT_BITS = $clog2(NUM_SLICES + 1);
  localparam int HOLD_BITS  = 6;

  // The core holds off the crossing for 63 cycles after its own reset or a
  // ring reset, about seven ring periods. Core_ready then stays low long
  // enough for the ring node to see even the shortest core reset, and a
  // request toggle sent before the node noticed lands inside the hold.
  localparam logic [HOLD_BITS-1:0] HOLD_CYCLES = '1;

  logic [1:0]            control;
  logic [7:0]            fence;
  logic                  dec_sent_q;
  logic                  dec_bypass_q;
  logic                  snp_sent_q;
  logic                  recall_sent_q;
  logic [NUM_SLICES-1:0] install_q;
  logic [NUM_SLICES-1:0] protocol_q;
  logic [NUM_SLICES-1:0] parity_q;
  logic [EVENT_BITS-1:0] install_events;
  logic [EVENT_BITS-1:0] protocol_events;
  logic [EVENT_BITS-1:0] parity_events;
  logic [EVENT_BITS-1:0] install_step;
  logic [EVENT_BITS-1:0] protocol_step;
  logic [EVENT_BITS-1:0] parity_step;
  logic                  bypass_step;
  logic                  snoop_step;
  logic [31:0]           bypass_count;
  logic [31:0]           snoop_count;
  logic [31:0]           probe_count;
  logic [31:0]           install_count;
  logic [31:0]           recall_count;
  logic [31:0]           protocol_count;
  logic [31:0]           parity_count;

  logic                  request_sync;
  logic                  request_seen;
  logic                  ring_alive;
  logic [HOLD_BITS-1:0]  hold_count;
  logic                  ready_now;
  logic                  transfer;
  logic                  control_write;
  logic                  fence_write;
  logic [31:0]           access_value;
  logic                  response_clk;

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_sent_q    <= 1'b0;
      dec_bypass_q  <= 1'b0;
      snp_sent_q    <= 1'b0;
      recall_sent_q <= 1'b0;
      install_q     <= '0;
      protocol_q    <= '0;
      parity_q      <= '0;
    end else begin
      dec_sent_q    <= dec_sent;
      dec_bypass_q  <= dec_bypass;
      snp_sent_q    <= snp_sent;
      recall_sent_q <= gnt_sent && gnt_recalled;
      install_q     <= stat_install;
      protocol_q    <= stat_protocol_error;
      parity_q      <= stat_parity_error;
    end
  end

  // Slice events per cycle
  always_comb begin
    install_events  = '0;
    protocol_events = '0;
    parity_events   = '0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      install_events  = install_events + EVENT_BITS'(install_q[i]);
      protocol_events = protocol_events + EVENT_BITS'(protocol_q[i]);
      parity_events   = parity_events + EVENT_BITS'(parity_q[i]);
    end
  end

  // Slice event counts are registered once more before they are added
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_step  <= '0;
      protocol_step <= '0;
      parity_step   <= '0;
    end else begin
      install_step  <= install_events;
      protocol_step <= protocol_events;
      parity_step   <= parity_events;
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------
  assign bypass_step = dec_sent_q && dec_bypass_q;
  assign snoop_step  = dec_sent_q && !dec_bypass_q;

  sf_event_counter #(.STEP_BITS (1)) u_bypass_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (bypass_step),
    .count (bypass_count)
  );

  sf_event_counter #(.STEP_BITS (1)) u_snoop_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (snoop_step),
    .count (snoop_count)
  );

  sf_event_counter #(.STEP_BITS (1)) u_probe_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (snp_sent_q),
    .count (probe_count)
  );

  sf_event_counter #(.STEP_BITS (EVENT_BITS)) u_install_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (install_step),
    .count (install_count)
  );

  sf_event_counter #(.STEP_BITS (1)) u_recall_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (recall_sent_q),
    .count (recall_count)
  );

  sf_event_counter #(.STEP_BITS (EVENT_BITS)) u_protocol_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (protocol_step),
    .count (protocol_count)
  );

  sf_event_counter #(.STEP_BITS (EVENT_BITS)) u_parity_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (parity_step),
    .count (parity_count)
  );

  // ---------------------------------------------------------------------------
  // Ring crossing guard
  // ---------------------------------------------------------------------------
  sf_sync u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  sf_sync u_sync_ring_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_ready),
    .data_out (ring_alive)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_alive) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign ready_now = rst_n && ring_alive && (hold_count == '0);

  // The last-seen toggle follows the synchronizer every cycle, so a change
  // seen during the guard is absorbed rather than taken as a request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready   <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      core_ready   <= ready_now;
      request_seen <= request_sync;
    end
  end

  assign transfer = core_ready && ready_now && (request_sync != request_seen);

  // Cleared from the registered core_ready, one cycle after it falls, so the
  // ring node sees the core leave service no later than this toggle moves.
  always_ff @(posedge clk) begin
    if (!core_ready) begin
      acknowledge_toggle <= 1'b0;
    end else if (transfer) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  assign control_write = transfer && request_write && (request_register == REG_CONTROL);
  assign fence_write   = transfer && request_write && (request_register == REG_FENCE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b11;
    end else if (control_write) begin
      control <= request_control[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence <= '0;
    end else if (fence_write) begin
      fence <= request_control;
    end
  end

  // Value after the access
  always_comb begin
    case (request_register)
      REG_CONTROL:        access_value = {30'b0, (request_write ? request_control[1:0] : control)};
      REG_FENCE:          access_value = {24'b0, (request_write ? request_control : fence)};
      REG_BYPASS_COUNT:   access_value = bypass_count;
      REG_SNOOP_COUNT:    access_value = snoop_count;
      REG_PROBE_COUNT:    access_value = probe_count;
      REG_INSTALL_COUNT:  access_value = install_count;
      REG_RECALL_COUNT:   access_value = recall_count;
      REG_PROTOCOL_COUNT: access_value = protocol_count;
      REG_PARITY_COUNT:   access_value = parity_count;
      default:            access_value = '0;
    endcase
  end

  sf_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= access_value;
  end

  assign cfg_filter_enable  = control[0];
  assign cfg_install_enable = control[1];
  assign cfg_slice_fence    = fence;

endmodule
