// =============================================================================
// sf_distribute.sv : request routing and per-slice credits
// =============================================================================

module sf_distribute
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NUM_SLICES-1:0] slice_rst_n,
  input  logic                  wait_done,

  // Queue heads from the ports
  input  logic                  lreq_valid,
  input  logic [SLICE_BITS-1:0] lreq_slice,
  output logic                  lreq_take,
  input  logic                  bcmp_valid,
  input  logic [SLICE_BITS-1:0] bcmp_slice,
  output logic                  bcmp_take,
  input  logic                  rreq_valid,
  input  logic [SLICE_BITS-1:0] rreq_slice,
  output logic                  rreq_take,
  input  logic                  prsp_valid,
  input  logic [SLICE_BITS-1:0] prsp_slice,
  output logic                  prsp_take,

  // Credits from the slices
  input  logic [NUM_SLICES-1:0] lreq_credit,
  input  logic [NUM_SLICES-1:0] bcmp_credit,
  input  logic [NUM_SLICES-1:0] rreq_credit,
  input  logic [NUM_SLICES-1:0] prsp_credit,

  // Per-slice valids to the spine stations
  output logic [NUM_SLICES-1:0] lreq_slice_valid,
  output logic [NUM_SLICES-1:0] bcmp_slice_valid,
  output logic [NUM_SLICES-1:0] rreq_slice_valid,
  output logic [NUM_SLICES-1:0] prsp_slice_valid,

  // Start of the pin credits
  output logic                  pin_credit_start
);

  logic [NUM_SLICES-1:0] lreq_full;
  logic [NUM_SLICES-1:0] bcmp_full;
  logic [NUM_SLICES-1:0] rreq_full;
  logic [NUM_SLICES-1:0] prsp_full;
  logic                  slices_ready;
  logic                  pin_credit_started;

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  sf_distribute_channel u_lreq (
    .clk          (clk),
    .slice_rst_n  (slice_rst_n),
    .head_valid   (lreq_valid),
    .head_slice   (lreq_slice),
    .head_take    (lreq_take),
    .slice_credit (lreq_credit),
    .slice_valid  (lreq_slice_valid),
    .slice_full   (lreq_full)
  );

  sf_distribute_channel u_bcmp (
    .clk          (clk),
    .slice_rst_n  (slice_rst_n),
    .head_valid   (bcmp_valid),
    .head_slice   (bcmp_slice),
    .head_take    (bcmp_take),
    .slice_credit (bcmp_credit),
    .slice_valid  (bcmp_slice_valid),
    .slice_full   (bcmp_full)
  );

  sf_distribute_channel u_rreq (
    .clk          (clk),
    .slice_rst_n  (slice_rst_n),
    .head_valid   (rreq_valid),
    .head_slice   (rreq_slice),
    .head_take    (rreq_take),
    .slice_credit (rreq_credit),
    .slice_valid  (rreq_slice_valid),
    .slice_full   (rreq_full)
  );

  sf_distribute_channel u_prsp (
    .clk          (clk),
    .slice_rst_n  (slice_rst_n),
    .head_valid   (prsp_valid),
    .head_slice   (prsp_slice),
    .head_take    (prsp_take),
    .slice_credit (prsp_credit),
    .slice_valid  (prsp_slice_valid),
    .slice_full   (prsp_full)
  );

  // ---------------------------------------------------------------------------
  // Pin credit start
  // ---------------------------------------------------------------------------
  // Nothing is forwarded before the pin credits go out, so every counter
  // rises to the full depth and stays there until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_ready       <= 1'b0;
      pin_credit_started <= 1'b0;
    end else begin
      if (&{lreq_full, bcmp_full, rreq_full, prsp_full}) begin
        slices_ready <= 1'b1;
      end
      if (pin_credit_start) begin
        pin_credit_started <= 1'b1;
      end
    end
  end

  assign pin_credit_start = slices_ready && wait_done && !pin_credit_started;

endmodule
