// =============================================================================
// sf_merge.sv : decision, probe and grant merge with grant FIFO
// =============================================================================

module sf_merge
  import sf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [NUM_SLICES-1:0]                   slice_rst_n,
  input  logic                                    scan_en,
  input  logic                                    credit_start,

  // Decisions
  input  logic [NUM_SLICES-1:0]                   dec_slice_valid,
  input  logic [NUM_SLICES-1:0][SL_DEC_BITS-1:0]  dec_slice_data,
  output logic [NUM_SLICES-1:0]                   dec_slice_credit,
  input  logic                                    dec_pin_credit,
  output logic                                    dec_valid,
  output logic [SLICE_BITS+SL_DEC_BITS-1:0]       dec_data,

  // Region probes
  input  logic [NUM_SLICES-1:0]                   snp_slice_valid,
  input  logic [NUM_SLICES-1:0][SL_SNP_BITS-1:0]  snp_slice_data,
  output logic [NUM_SLICES-1:0]                   snp_slice_credit,
  input  logic                                    snp_pin_credit,
  output logic                                    snp_valid,
  output logic [SLICE_BITS+SL_SNP_BITS-1:0]       snp_data,

  // Grants
  input  logic [NUM_SLICES-1:0]                   gnt_slice_valid,
  input  logic [NUM_SLICES-1:0][SL_GNT_BITS-1:0]  gnt_slice_data,
  output logic [NUM_SLICES-1:0]                   gnt_slice_credit,
  input  logic                                    gnt_pin_credit,
  output logic                                    gnt_valid,
  output logic [SLICE_BITS+SL_GNT_BITS-1:0]       gnt_data,
  output logic [NUM_SLICES-1:0]                   gnt_release
);

  localparam int INITIAL_BITS = $clog2(GRANT_BUFFER + 1);

  localparam logic [INITIAL_BITS-1:0] INITIAL_PULSES = INITIAL_BITS'(GRANT_BUFFER);

  logic [SLICE_BITS-1:0]    dec_slice;
  logic [SL_DEC_BITS-1:0]   dec_payload;
  logic [SLICE_BITS-1:0]    snp_slice;
  logic [SL_SNP_BITS-1:0]   snp_payload;
  logic [SLICE_BITS-1:0]    gnt_slice;
  logic [SL_GNT_BITS-1:0]   gnt_payload;
  logic [INITIAL_BITS-1:0]  initial_credits;
  logic                     grant_freed;
  logic                     fifo_valid;
  logic [SLICE_BITS-1:0]    fifo_slice;

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  sf_merge_channel #(
    .WIDTH (SL_DEC_BITS)
  ) u_dec (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_rst_n  (slice_rst_n),
    .scan_en      (scan_en),
    .credit_start (credit_start),
    .slice_valid  (dec_slice_valid),
    .slice_data   (dec_slice_data),
    .slice_credit (dec_slice_credit),
    .pin_credit   (dec_pin_credit),
    .out_valid    (dec_valid),
    .out_slice    (dec_slice),
    .out_data     (dec_payload)
  );

  sf_merge_channel #(
    .WIDTH (SL_SNP_BITS)
  ) u_snp (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_rst_n  (slice_rst_n),
    .scan_en      (scan_en),
    .credit_start (credit_start),
    .slice_valid  (snp_slice_valid),
    .slice_data   (snp_slice_data),
    .slice_credit (snp_slice_credit),
    .pin_credit   (snp_pin_credit),
    .out_valid    (snp_valid),
    .out_slice    (snp_slice),
    .out_data     (snp_payload)
  );

  sf_merge_channel #(
    .WIDTH (SL_GNT_BITS)
  ) u_gnt (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_rst_n  (slice_rst_n),
    .scan_en      (scan_en),
    .credit_start (credit_start),
    .slice_valid  (gnt_slice_valid),
    .slice_data   (gnt_slice_data),
    .slice_credit (gnt_slice_credit),
    .pin_credit   (gnt_pin_credit),
    .out_valid    (gnt_valid),
    .out_slice    (gnt_slice),
    .out_data     (gnt_payload)
  );

  assign dec_data = {dec_slice, dec_payload};
  assign snp_data = {snp_slice, snp_payload};
  assign gnt_data = {gnt_slice, gnt_payload};

  // ---------------------------------------------------------------------------
  // Grant FIFO
  // ---------------------------------------------------------------------------
  // The first GRANT_BUFFER pulses after reset are the agent's initial credit
  // and release nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= '0;
    end else if (gnt_pin_credit && initial_credits != INITIAL_PULSES) begin
      initial_credits <= initial_credits + 1'b1;
    end
  end

  assign grant_freed = gnt_pin_credit && (initial_credits == INITIAL_PULSES);

  // A grant is pushed when it takes a pin credit, and the pop comes from the
  // same credit pulse that returns that credit, so the FIFO never holds more
  // than the agent's GRANT_BUFFER grants.
  sf_bypass_queue #(
    .DEPTH (GRANT_BUFFER),
    .WIDTH (SLICE_BITS)
  ) u_grant_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (gnt_valid),
    .in_data   (gnt_slice),
    .out_valid (fifo_valid),
    .out_data  (fifo_slice),
    .out_take  (grant_freed)
  );

  // Release pulses
  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_release
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gnt_release[i] <= 1'b0;
      end else begin
        gnt_release[i] <= grant_freed && fifo_valid && (fifo_slice == SLICE_BITS'(i));
      end
    end
  end

endmodule
