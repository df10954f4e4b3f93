// =============================================================================
// sf_port_south.sv : south pin registers and input queues
// =============================================================================

module sf_port_south
  import sf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  credit_start,

  // Pins
  input  logic                                  s_lreq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LREQ_BITS-1:0]                  s_lreq_data,
  input  logic [BCMP_BITS-1:0]                  s_bcmp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                  s_lreq_credit,
  input  logic                                  s_bcmp_valid,
  output logic                                  s_bcmp_credit,
  output logic                                  s_dec_valid,
  output logic [DEC_BITS-1:0]                   s_dec_data,
  input  logic                                  s_dec_credit,

  // Queue heads: {slice message, slice number}
  output logic                                  lreq_valid,
  output logic [SL_LREQ_BITS+SLICE_BITS-1:0]    lreq_data,
  input  logic                                  lreq_take,
  output logic                                  bcmp_valid,
  output logic [SL_BCMP_BITS+SLICE_BITS-1:0]    bcmp_data,
  input  logic                                  bcmp_take,

  // Merge station
  input  logic                                  dec_valid,
  input  logic [SLICE_BITS+SL_DEC_BITS-1:0]     dec_data,
  output logic                                  dec_credit
);

  localparam int LREQ_ENTRY_BITS = SL_LREQ_BITS + SLICE_BITS;
  localparam int BCMP_ENTRY_BITS = SL_BCMP_BITS + SLICE_BITS;

  logic                       lreq_pin_valid;
  logic [LREQ_ENTRY_BITS-1:0] lreq_pin_data;
  logic                       bcmp_pin_valid;
  logic [BCMP_ENTRY_BITS-1:0] bcmp_pin_data;

  // ---------------------------------------------------------------------------
  // Input pin registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lreq_pin_valid <= 1'b0;
      bcmp_pin_valid <= 1'b0;
      dec_credit     <= 1'b0;
    end else begin
      lreq_pin_valid <= s_lreq_valid;
      bcmp_pin_valid <= s_bcmp_valid;
      dec_credit     <= s_dec_credit;
    end
  end

  // Only the fields a slice uses are kept: {read, tag, region}, {entry, slice}
  always_ff @(posedge clk) begin
    lreq_pin_data <= {(s_lreq_data[55:54] == OP_READ), s_lreq_data[53:48], s_lreq_data[47:12]};
    bcmp_pin_data <= s_bcmp_data[8:0];
  end

  // ---------------------------------------------------------------------------
  // Input queues
  // ---------------------------------------------------------------------------
  sf_bypass_queue #(
    .DEPTH (PIN_QUEUE_DEPTH),
    .WIDTH (LREQ_ENTRY_BITS)
  ) u_lreq_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (lreq_pin_valid),
    .in_data   (lreq_pin_data),
    .out_valid (lreq_valid),
    .out_data  (lreq_data),
    .out_take  (lreq_take)
  );

  sf_bypass_queue #(
    .DEPTH (PIN_QUEUE_DEPTH),
    .WIDTH (BCMP_ENTRY_BITS)
  ) u_bcmp_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bcmp_pin_valid),
    .in_data   (bcmp_pin_data),
    .out_valid (bcmp_valid),
    .out_data  (bcmp_data),
    .out_take  (bcmp_take)
  );

  // ---------------------------------------------------------------------------
  // Pin credits
  // ---------------------------------------------------------------------------
  sf_credit_return #(
    .DEPTH (PIN_QUEUE_DEPTH)
  ) u_lreq_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (credit_start),
    .freed  (lreq_take),
    .credit (s_lreq_credit)
  );

  sf_credit_return #(
    .DEPTH (PIN_QUEUE_DEPTH)
  ) u_bcmp_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (credit_start),
    .freed  (bcmp_take),
    .credit (s_bcmp_credit)
  );

  // ---------------------------------------------------------------------------
  // Decision pin register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_dec_valid <= 1'b0;
    end else begin
      s_dec_valid <= dec_valid;
    end
  end

  // {tag, entry, slice, verdict}
  always_ff @(posedge clk) begin
    s_dec_data <= {dec_data[SL_DEC_BITS-1:1], dec_data[SL_DEC_BITS+:SLICE_BITS], dec_data[0]};
  end

endmodule
