// =============================================================================
// sf_distribute_channel.sv : slice credit counters of one inbound channel
// =============================================================================

module sf_distribute_channel
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic [NUM_SLICES-1:0] slice_rst_n,

  input  logic                  head_valid,
  input  logic [SLICE_BITS-1:0] head_slice,
  output logic                  head_take,

  input  logic [NUM_SLICES-1:0] slice_credit,
  output logic [NUM_SLICES-1:0] slice_valid,
  output logic [NUM_SLICES-1:0] slice_full
);

  localparam int COUNT_BITS = $clog2(INGRESS_DEPTH + 1);

  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(INGRESS_DEPTH);

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_slice
    logic [COUNT_BITS-1:0] count;

    assign slice_valid[i] = head_valid && (head_slice == SLICE_BITS'(i)) && (count != '0);
    assign slice_full[i]  = (count == FULL_COUNT);

    // Counter on the slice's own reset
    always_ff @(posedge clk) begin
      if (!slice_rst_n[i]) begin
        count <= '0;
      end else if (slice_credit[i] && !slice_valid[i]) begin
        count <= count + 1'b1;
      end else if (slice_valid[i] && !slice_credit[i]) begin
        count <= count - 1'b1;
      end
    end

    // Checks
    always_ff @(posedge clk) begin
      if (slice_rst_n[i]) begin
        assert (!(slice_credit[i] && count == FULL_COUNT));
      end
    end
  end

  assign head_take = |slice_valid;

endmodule
