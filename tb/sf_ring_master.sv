// =============================================================================
// sf_ring_master.sv : register ring neighbours on both sides of the node
// =============================================================================

module sf_ring_master
  import sf_pkg::*;
  import sf_tb_pkg::*;
(
  input  logic        w_ring_clk,
  input  logic        w_ring_rst_n,

  output logic        w_ring_in_valid,
  output logic [15:0] w_ring_in_data,
  input  logic        w_ring_in_credit,

  input  logic        w_ring_out_valid,
  input  logic [15:0] w_ring_out_data,
  output logic        w_ring_out_credit
);

  int          out_given    = 0;     // credits the node holds toward us
  int          out_announce = 0;
  int          out_return   = 0;
  int          since_reset  = 0;
  int          reset_cycles = 0;
  logic [15:0] flits[$];

  initial begin
    w_ring_in_valid   = 1'b0;
    w_ring_in_data    = '0;
    w_ring_out_credit = 1'b0;
  end

  always @(posedge w_ring_clk) begin
    packet_t packet;

    if (!w_ring_rst_n) begin
      reset_cycles++;
      if (ring_judge && reset_cycles > 4 && (w_ring_out_valid || w_ring_in_credit))
        fail("ring output active during the ring reset");
      w_ring_in_valid   <= 1'b0;
      w_ring_out_credit <= 1'b0;
      ring_in_credit     = 0;
      ring_in_pulses     = 0;
      ring_in_first      = NEVER;
      out_given          = 0;
      out_announce       = ring_out_depth;
      out_return         = 0;
      since_reset        = 0;
      flits.delete();
      ring_tx.delete();
    end else begin
      reset_cycles = 0;
      since_reset++;

      // Flits from the node, checked against the credits it holds
      if (ring_judge && w_ring_out_valid) begin
        if (out_given == 0)
          fail("ring flit sent without a credit");
        else
          out_given--;
        flits.push_back(w_ring_out_data);
        out_return++;
        if (flits.size() == RING_FLITS) begin
          packet.header    = flits[0];
          packet.data      = {flits[2], flits[1]};
          packet.time_seen = ring_cycle;
          ring_rx.push_back(packet);
          flits.delete();
        end
      end

      // The pulse sampled by the node at this edge counts from now on
      if (w_ring_out_credit)
        out_given++;

      // Credits from the node
      if (ring_judge && w_ring_in_credit) begin
        ring_in_credit++;
        ring_in_pulses++;
        if (ring_in_first == NEVER) begin
          ring_in_first = ring_cycle;
          if (since_reset <= CREDIT_WAIT)
            fail($sformatf("first ring credit %0d ring cycles after the ring reset", since_reset));
        end
        if (ring_in_credit > RING_IN_DEPTH)
          fail("ring node returned more credits than its depth");
      end

      // Credits to the node
      if (since_reset > CREDIT_WAIT && out_announce > 0) begin
        w_ring_out_credit <= 1'b1;
        out_announce--;
      end else if (out_announce == 0 && out_return > 0) begin
        w_ring_out_credit <= 1'b1;
        out_return--;
      end else
        w_ring_out_credit <= 1'b0;

      // Flits to the node
      w_ring_in_valid <= 1'b0;
      if (ring_in_credit > 0 && ring_tx.size() > 0) begin
        w_ring_in_valid <= 1'b1;
        w_ring_in_data  <= ring_tx.pop_front();
        ring_in_credit--;
      end
    end
  end

endmodule
