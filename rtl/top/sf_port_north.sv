// =============================================================================
// sf_port_north.sv : north pin registers and input queues
// =============================================================================

module sf_port_north
  import sf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  credit_start,

  // Pins
  input  logic                                  n_rreq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RREQ_BITS-1:0]                  n_rreq_data,
  input  logic [PRSP_BITS-1:0]                  n_prsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                  n_rreq_credit,
  input  logic                                  n_prsp_valid,
  output logic                                  n_prsp_credit,
  output logic                                  n_snp_valid,
  output logic [SNP_BITS-1:0]                   n_snp_data,
  input  logic                                  n_snp_credit,
  output logic                                  n_gnt_valid,
  output logic [GNT_BITS-1:0]                   n_gnt_data,
  input  logic                                  n_gnt_credit,

  // Queue heads: {slice message, slice number}
  output logic                                  rreq_valid,
  output logic [SL_RREQ_BITS+SLICE_BITS-1:0]    rreq_data,
  input  logic                                  rreq_take,
  output logic                                  prsp_valid,
  output logic [SL_PRSP_BITS+SLICE_BITS-1:0]    prsp_data,
  input  logic                                  prsp_take,

  // Merge stations
  input  logic                                  snp_valid,
  input  logic [SLICE_BITS+SL_SNP_BITS-1:0]     snp_data,
  output logic                                  snp_credit,
  input  logic                                  gnt_valid,
  input  logic [SLICE_BITS+SL_GNT_BITS-1:0]     gnt_data,
  output logic                                  gnt_credit
);

  localparam int RREQ_ENTRY_BITS = SL_RREQ_BITS + SLICE_BITS;
  localparam int PRSP_ENTRY_BITS = SL_PRSP_BITS + SLICE_BITS;
  localparam int SNP_USED_BITS   = SL_SNP_BITS + SLICE_BITS;

  logic                       rreq_pin_valid;
  logic [RREQ_ENTRY_BITS-1:0] rreq_pin_data;
  logic                       prsp_pin_valid;
  logic [PRSP_ENTRY_BITS-1:0] prsp_pin_data;
  logic [SNP_USED_BITS-1:0]   snp_pin_data;

  // ---------------------------------------------------------------------------
  // Input pin registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_pin_valid <= 1'b0;
      prsp_pin_valid <= 1'b0;
      snp_credit     <= 1'b0;
      gnt_credit     <= 1'b0;
    end else begin
      rreq_pin_valid <= n_rreq_valid;
      prsp_pin_valid <= n_prsp_valid;
      snp_credit     <= n_snp_credit;
      gnt_credit     <= n_gnt_credit;
    end
  end

  // {remote tag, region}, {remote copy, entry, slice}
  always_ff @(posedge clk) begin
    rreq_pin_data <= n_rreq_data[59:12];
    prsp_pin_data <= n_prsp_data[6:0];
  end

  // ---------------------------------------------------------------------------
  // Input queues
  // ---------------------------------------------------------------------------
  sf_bypass_queue #(
    .DEPTH (PIN_QUEUE_DEPTH),
    .WIDTH (RREQ_ENTRY_BITS)
  ) u_rreq_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rreq_pin_valid),
    .in_data   (rreq_pin_data),
    .out_valid (rreq_valid),
    .out_data  (rreq_data),
    .out_take  (rreq_take)
  );

  sf_bypass_queue #(
    .DEPTH (PIN_QUEUE_DEPTH),
    .WIDTH (PRSP_ENTRY_BITS)
  ) u_prsp_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (prsp_pin_valid),
    .in_data   (prsp_pin_data),
    .out_valid (prsp_valid),
    .out_data  (prsp_data),
    .out_take  (prsp_take)
  );

  // ---------------------------------------------------------------------------
  // Pin credits
  // ---------------------------------------------------------------------------
  sf_credit_return #(
    .DEPTH (PIN_QUEUE_DEPTH)
  ) u_rreq_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (credit_start),
    .freed  (rreq_take),
    .credit (n_rreq_credit)
  );

  sf_credit_return #(
    .DEPTH (PIN_QUEUE_DEPTH)
  ) u_prsp_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (credit_start),
    .freed  (prsp_take),
    .credit (n_prsp_credit)
  );

  // ---------------------------------------------------------------------------
  // Probe and grant pin registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_snp_valid <= 1'b0;
      n_gnt_valid <= 1'b0;
    end else begin
      n_snp_valid <= snp_valid;
      n_gnt_valid <= gnt_valid;
    end
  end

  // Probe {entry, region[35:3], slice}; grant {slice, recalled, remote tag}
  always_ff @(posedge clk) begin
    snp_pin_data <= {snp_data[SL_SNP_BITS-1:0], snp_data[SL_SNP_BITS+:SLICE_BITS]};
    n_gnt_data   <= gnt_data;
  end

  assign n_snp_data = {(SNP_BITS - SNP_USED_BITS)'(0), snp_pin_data};

endmodule
