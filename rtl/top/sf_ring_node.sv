// =============================================================================
// sf_ring_node.sv : register ring node and ring side of crossing
// =============================================================================

module sf_ring_node
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Ring pins
  input  logic                 w_ring_in_valid,
  input  logic [RING_BITS-1:0] w_ring_in_data,
  output logic                 w_ring_in_credit,
  output logic                 w_ring_out_valid,
  output logic [RING_BITS-1:0] w_ring_out_data,
  input  logic                 w_ring_out_credit,

  // Ring crossing, ring side held
  output logic                 request_toggle,
  output logic                 request_write,
  output logic [7:0]           request_register,
  output logic [7:0]           request_control,
  output logic                 ring_ready,

  // Ring crossing, core side held
  input  logic                 acknowledge_toggle,
  input  logic [31:0]          response_data,
  input  logic                 core_ready
);

  localparam int WAIT_BITS   = $clog2(CREDIT_WAIT + 1);
  localparam int CREDIT_BITS = 4;
  localparam int GUARD_BITS  = 2;

  localparam logic [WAIT_BITS-1:0]  WAIT_CYCLES   = WAIT_BITS'(CREDIT_WAIT);
  localparam logic [GUARD_BITS-1:0] SYNC_DEPTH    = GUARD_BITS'(2);
  localparam logic [1:0]            LAST_FLIT     = 2'(RING_FLITS - 1);
  localparam logic [3:0]            RESPONSE_HOPS = 4'hf;

  logic                   in_valid;
  logic [RING_BITS-1:0]   in_flit;
  logic                   out_credit;
  logic [WAIT_BITS-1:0]   wait_count;
  logic                   credit_start;

  logic                   head_valid;
  logic [RING_BITS-1:0]   head_flit;
  logic                   head_take;
  logic [1:0]             head_kind;
  logic [3:0]             head_hops;
  logic                   head_request;
  logic                   head_for_node;

  logic [1:0]             in_phase;
  logic                   in_capture;
  logic                   at_header;
  logic                   forward_active;
  logic                   node_idle;
  logic                   take_header;
  logic                   take_data;
  logic                   forward_header;
  logic                   forward_data;

  logic                   issue;
  logic                   pending;
  logic                   respond;
  logic                   response_busy;
  logic [1:0]             response_phase;
  logic                   send_response;

  logic [CREDIT_BITS-1:0] out_credits;
  logic                   can_send;
  logic                   send;
  logic [RING_BITS-1:0]   send_flit;
  logic [RING_BITS-1:0]   forward_header_flit;

  logic                   core_alive;
  logic                   acknowledge_sync;
  logic                   acknowledge_seen;
  logic [GUARD_BITS-1:0]  guard_count;
  logic                   guard;
  logic                   acknowledge_event;

  logic [15:0]            request_data_low;
  logic [15:0]            request_data_high;
  logic                   header_clk;
  logic                   data_low_clk;
  logic                   data_high_clk;
  logic                   load_low;
  logic                   load_high;

  // ---------------------------------------------------------------------------
  // Node reset
  // ---------------------------------------------------------------------------
  // The node runs one cycle behind the synchronized ring reset, so ring_ready
  // falls one ring cycle before the request toggle can move.
  always_ff @(posedge clk) begin
    ring_ready <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!ring_ready) begin
      in_valid   <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      in_valid   <= w_ring_in_valid;
      out_credit <= w_ring_out_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_flit <= w_ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Input buffer and credits
  // ---------------------------------------------------------------------------
  sf_bypass_queue #(
    .DEPTH (RING_IN_DEPTH),
    .WIDTH (RING_BITS)
  ) u_in_buffer (
    .clk       (clk),
    .rst_n     (ring_ready),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_flit),
    .out_valid (head_valid),
    .out_data  (head_flit),
    .out_take  (head_take)
  );

  always_ff @(posedge clk) begin
    if (!ring_ready) begin
      wait_count <= '0;
    end else if (wait_count != WAIT_CYCLES) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  assign credit_start = (wait_count == WAIT_CYCLES - 1'b1);

  sf_credit_return #(
    .DEPTH (RING_IN_DEPTH)
  ) u_in_credit (
    .clk    (clk),
    .rst_n  (ring_ready),
    .start  (credit_start),
    .freed  (head_take),
    .credit (w_ring_in_credit)
  );

  // ---------------------------------------------------------------------------
  // Crossing guard
  // ---------------------------------------------------------------------------
  sf_sync u_sync_core_reset (
    .clk      (clk),
    .rst_n    (ring_ready),
    .data_in  (core_ready),
    .data_out (core_alive)
  );

  sf_sync u_sync_acknowledge (
    .clk      (clk),
    .rst_n    (ring_ready),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (!ring_ready || !core_alive) begin
      guard_count <= SYNC_DEPTH;
    end else if (guard_count != '0) begin
      guard_count <= guard_count - 1'b1;
    end
  end

  assign guard = !core_alive || (guard_count != '0);

  // The last-seen toggle follows the synchronizer every cycle, so a change
  // seen during the guard is absorbed rather than taken as an answer.
  always_ff @(posedge clk) begin
    if (!ring_ready) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  assign acknowledge_event = pending && !guard && (acknowledge_sync != acknowledge_seen);

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------
  assign head_kind     = head_flit[11:10];
  assign head_hops     = head_flit[15:12];
  assign head_request  = !head_kind[1];
  assign head_for_node = head_request && (head_hops == 4'd0);

  assign at_header      = (in_phase == 2'd0);
  assign forward_active = !at_header && !in_capture;
  assign node_idle      = !in_capture && !issue && !pending && !respond;
  assign can_send       = (out_credits != '0);

  // A waiting response goes ahead of the next forwarded packet, and neither
  // starts inside the other.
  assign take_header    = head_valid && at_header && head_for_node && node_idle;
  assign take_data      = head_valid && in_capture;
  assign forward_header = head_valid && at_header && !head_for_node && can_send && !respond;
  assign forward_data   = head_valid && forward_active && can_send;
  assign send_response  = respond && can_send && !forward_active;

  assign head_take = take_header || take_data || forward_header || forward_data;

  always_ff @(posedge clk) begin
    if (!ring_ready) begin
      in_phase   <= 2'd0;
      in_capture <= 1'b0;
    end else begin
      if (head_take) begin
        in_phase <= (in_phase == LAST_FLIT) ? 2'd0 : in_phase + 1'b1;
      end
      if (take_header) begin
        in_capture <= 1'b1;
      end else if (take_data && in_phase == LAST_FLIT) begin
        in_capture <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access and response
  // ---------------------------------------------------------------------------
  // Issue waits one cycle after the last flit so that the held request is
  // stable before the toggle moves.
  always_ff @(posedge clk) begin
    if (!ring_ready) begin
      issue          <= 1'b0;
      pending        <= 1'b0;
      respond        <= 1'b0;
      response_busy  <= 1'b0;
      response_phase <= 2'd0;
      request_toggle <= 1'b0;
    end else begin
      issue <= take_data && (in_phase == LAST_FLIT);

      if (issue && guard) begin
        respond       <= 1'b1;
        response_busy <= 1'b1;
      end else if (issue) begin
        request_toggle <= !request_toggle;
        pending        <= 1'b1;
      end else if (pending && guard) begin
        pending       <= 1'b0;
        respond       <= 1'b1;
        response_busy <= 1'b1;
      end else if (acknowledge_event) begin
        pending       <= 1'b0;
        respond       <= 1'b1;
        response_busy <= 1'b0;
      end else if (send_response && response_phase == LAST_FLIT) begin
        respond <= 1'b0;
      end

      if (send_response) begin
        response_phase <= (response_phase == LAST_FLIT) ? 2'd0 : response_phase + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held request and response data
  // ---------------------------------------------------------------------------
  assign load_low  = (take_data && in_phase == 2'd1) || acknowledge_event;
  assign load_high = (take_data && in_phase == 2'd2) || acknowledge_event;

  sf_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (take_header),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  sf_clock_gate u_data_low_gate (
    .clk       (clk),
    .enable    (load_low),
    .scan_en   (scan_en),
    .gated_clk (data_low_clk)
  );

  sf_clock_gate u_data_high_gate (
    .clk       (clk),
    .enable    (load_high),
    .scan_en   (scan_en),
    .gated_clk (data_high_clk)
  );

  always_ff @(posedge header_clk) begin
    request_write    <= (head_kind == RING_WRITE);
    request_register <= head_flit[7:0];
  end

  // The answer replaces the write data once the core has taken the request
  always_ff @(posedge data_low_clk) begin
    request_data_low <= acknowledge_event ? response_data[15:0] : head_flit;
  end

  always_ff @(posedge data_high_clk) begin
    request_data_high <= acknowledge_event ? response_data[31:16] : head_flit;
  end

  assign request_control = request_data_low[7:0];

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  assign forward_header_flit = {head_hops - 1'b1, head_flit[11:0]};

  always_comb begin
    if (send_response) begin
      case (response_phase)
        2'd0:    send_flit = {RESPONSE_HOPS, (response_busy ? RING_RESP_BUSY : RING_RESP_OK), 2'b00, request_register};
        2'd1:    send_flit = response_busy ? '0 : request_data_low;
        default: send_flit = response_busy ? '0 : request_data_high;
      endcase
    end else if (forward_header && head_request) begin
      send_flit = forward_header_flit;
    end else begin
      send_flit = head_flit;
    end
  end

  assign send = send_response || forward_header || forward_data;

  always_ff @(posedge clk) begin
    if (!ring_ready) begin
      w_ring_out_valid <= 1'b0;
      out_credits      <= '0;
    end else begin
      w_ring_out_valid <= send;
      if (out_credit && !send) begin
        out_credits <= out_credits + 1'b1;
      end else if (send && !out_credit) begin
        out_credits <= out_credits - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    w_ring_out_data <= send_flit;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (ring_ready) begin
      assert (!(out_credit && !send && out_credits == '1));
      assert (!(take_header && !node_idle));
    end
  end

endmodule
