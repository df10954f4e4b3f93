// =============================================================================
// sf_top.sv : Sphalerite-SF top with eight slices
// =============================================================================

module sf_top
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // South edge
  input  logic                       s_lreq_valid,
  input  logic [LREQ_BITS-1:0]       s_lreq_data,
  output logic                       s_lreq_credit,
  input  logic                       s_bcmp_valid,
  input  logic [BCMP_BITS-1:0]       s_bcmp_data,
  output logic                       s_bcmp_credit,
  output logic                       s_dec_valid,
  output logic [DEC_BITS-1:0]        s_dec_data,
  input  logic                       s_dec_credit,

  // North edge
  input  logic                       n_rreq_valid,
  input  logic [RREQ_BITS-1:0]       n_rreq_data,
  output logic                       n_rreq_credit,
  input  logic                       n_prsp_valid,
  input  logic [PRSP_BITS-1:0]       n_prsp_data,
  output logic                       n_prsp_credit,
  output logic                       n_snp_valid,
  output logic [SNP_BITS-1:0]        n_snp_data,
  input  logic                       n_snp_credit,
  output logic                       n_gnt_valid,
  output logic [GNT_BITS-1:0]        n_gnt_data,
  input  logic                       n_gnt_credit,

  // Register ring
  input  logic                       w_ring_clk,
  input  logic                       w_ring_rst_n,
  input  logic                       w_ring_in_valid,
  input  logic [RING_BITS-1:0]       w_ring_in_data,
  output logic                       w_ring_in_credit,
  output logic                       w_ring_out_valid,
  output logic [RING_BITS-1:0]       w_ring_out_data,
  input  logic                       w_ring_out_credit,

  // Scan
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int WAIT_BITS = $clog2(CREDIT_WAIT + 1);

  localparam logic [WAIT_BITS-1:0] WAIT_CYCLES = WAIT_BITS'(CREDIT_WAIT);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic                                   core_rst_n;
  logic                                   ring_rst_n;
  logic [NUM_SLICES-1:0]                  slice_rst_n;
  logic [NUM_SLICES-1:0]                  slice_filter_enable;
  logic [NUM_SLICES-1:0]                  slice_install_enable;
  logic [NUM_SLICES-1:0]                  slice_fence;
  logic [WAIT_BITS-1:0]                   wait_count;
  logic                                   wait_done;
  logic                                   merge_credit_start;
  logic                                   pin_credit_start;

  // Queue heads
  logic                                   lreq_valid;
  logic [SL_LREQ_BITS+SLICE_BITS-1:0]     lreq_data;
  logic                                   lreq_take;
  logic                                   bcmp_valid;
  logic [SL_BCMP_BITS+SLICE_BITS-1:0]     bcmp_data;
  logic                                   bcmp_take;
  logic                                   rreq_valid;
  logic [SL_RREQ_BITS+SLICE_BITS-1:0]     rreq_data;
  logic                                   rreq_take;
  logic                                   prsp_valid;
  logic [SL_PRSP_BITS+SLICE_BITS-1:0]     prsp_data;
  logic                                   prsp_take;

  // Per-slice valids into the spine stations
  logic [NUM_SLICES-1:0]                  lreq_slice_valid;
  logic [NUM_SLICES-1:0]                  bcmp_slice_valid;
  logic [NUM_SLICES-1:0]                  rreq_slice_valid;
  logic [NUM_SLICES-1:0]                  prsp_slice_valid;

  // Spine stations to slices
  logic [NUM_SLICES-1:0]                  lreq_station_valid;
  logic [SL_LREQ_BITS-1:0]                lreq_station_data;
  logic [NUM_SLICES-1:0]                  bcmp_station_valid;
  logic [SL_BCMP_BITS-1:0]                bcmp_station_data;
  logic [NUM_SLICES-1:0]                  rreq_station_valid;
  logic [SL_RREQ_BITS-1:0]                rreq_station_data;
  logic [NUM_SLICES-1:0]                  prsp_station_valid;
  logic [SL_PRSP_BITS-1:0]                prsp_station_data;

  // Slice outputs
  logic [NUM_SLICES-1:0]                  lreq_credit;
  logic [NUM_SLICES-1:0]                  bcmp_credit;
  logic [NUM_SLICES-1:0]                  rreq_credit;
  logic [NUM_SLICES-1:0]                  prsp_credit;
  logic [NUM_SLICES-1:0]                  dec_slice_valid;
  logic [NUM_SLICES-1:0][SL_DEC_BITS-1:0] dec_slice_data;
  logic [NUM_SLICES-1:0]                  snp_slice_valid;
  logic [NUM_SLICES-1:0][SL_SNP_BITS-1:0] snp_slice_data;
  logic [NUM_SLICES-1:0]                  gnt_slice_valid;
  logic [NUM_SLICES-1:0][SL_GNT_BITS-1:0] gnt_slice_data;
  logic [NUM_SLICES-1:0]                  stat_install;
  logic [NUM_SLICES-1:0]                  stat_protocol_error;
  logic [NUM_SLICES-1:0]                  stat_parity_error;

  // Merge to slices
  logic [NUM_SLICES-1:0]                  dec_slice_credit;
  logic [NUM_SLICES-1:0]                  snp_slice_credit;
  logic [NUM_SLICES-1:0]                  gnt_slice_credit;
  logic [NUM_SLICES-1:0]                  gnt_release;

  // Merge to stations
  logic                                   dec_merge_valid;
  logic [SLICE_BITS+SL_DEC_BITS-1:0]      dec_merge_data;
  logic                                   snp_merge_valid;
  logic [SLICE_BITS+SL_SNP_BITS-1:0]      snp_merge_data;
  logic                                   gnt_merge_valid;
  logic [SLICE_BITS+SL_GNT_BITS-1:0]      gnt_merge_data;

  // Merge stations to pins
  logic                                   dec_station_valid;
  logic [SLICE_BITS+SL_DEC_BITS-1:0]      dec_station_data;
  logic                                   snp_station_valid;
  logic [SLICE_BITS+SL_SNP_BITS-1:0]      snp_station_data;
  logic                                   gnt_station_valid;
  logic [SLICE_BITS+SL_GNT_BITS-1:0]      gnt_station_data;

  // Output pin credits
  logic                                   dec_pin_credit;
  logic                                   snp_pin_credit;
  logic                                   gnt_pin_credit;

  // Control and ring crossing
  logic                                   cfg_filter_enable;
  logic                                   cfg_install_enable;
  logic                                   request_toggle;
  logic                                   request_write;
  logic [7:0]                             request_register;
  logic [7:0]                             request_control;
  logic                                   ring_ready;
  logic                                   acknowledge_toggle;
  logic [31:0]                            response_data;
  logic                                   core_ready;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  sf_reset_sync u_reset_sync_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  sf_reset_sync u_reset_sync_ring (
    .clk         (w_ring_clk),
    .async_rst_n (w_ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_rst_n)
  );

  // Initial credit wait
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wait_count <= '0;
    end else if (wait_count != WAIT_CYCLES) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  assign wait_done          = (wait_count == WAIT_CYCLES);
  assign merge_credit_start = (wait_count == WAIT_CYCLES - 1'b1);

  // ---------------------------------------------------------------------------
  // South and north ports
  // ---------------------------------------------------------------------------
  sf_port_south u_port_south (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .credit_start  (pin_credit_start),
    .s_lreq_valid  (s_lreq_valid),
    .s_lreq_data   (s_lreq_data),
    .s_bcmp_data   (s_bcmp_data),
    .s_lreq_credit (s_lreq_credit),
    .s_bcmp_valid  (s_bcmp_valid),
    .s_bcmp_credit (s_bcmp_credit),
    .s_dec_valid   (s_dec_valid),
    .s_dec_data    (s_dec_data),
    .s_dec_credit  (s_dec_credit),
    .lreq_valid    (lreq_valid),
    .lreq_data     (lreq_data),
    .lreq_take     (lreq_take),
    .bcmp_valid    (bcmp_valid),
    .bcmp_data     (bcmp_data),
    .bcmp_take     (bcmp_take),
    .dec_valid     (dec_station_valid),
    .dec_data      (dec_station_data),
    .dec_credit    (dec_pin_credit)
  );

  sf_port_north u_port_north (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .credit_start  (pin_credit_start),
    .n_rreq_valid  (n_rreq_valid),
    .n_rreq_data   (n_rreq_data),
    .n_prsp_data   (n_prsp_data),
    .n_rreq_credit (n_rreq_credit),
    .n_prsp_valid  (n_prsp_valid),
    .n_prsp_credit (n_prsp_credit),
    .n_snp_valid   (n_snp_valid),
    .n_snp_data    (n_snp_data),
    .n_snp_credit  (n_snp_credit),
    .n_gnt_valid   (n_gnt_valid),
    .n_gnt_data    (n_gnt_data),
    .n_gnt_credit  (n_gnt_credit),
    .rreq_valid    (rreq_valid),
    .rreq_data     (rreq_data),
    .rreq_take     (rreq_take),
    .prsp_valid    (prsp_valid),
    .prsp_data     (prsp_data),
    .prsp_take     (prsp_take),
    .snp_valid     (snp_station_valid),
    .snp_data      (snp_station_data),
    .snp_credit    (snp_pin_credit),
    .gnt_valid     (gnt_station_valid),
    .gnt_data      (gnt_station_data),
    .gnt_credit    (gnt_pin_credit)
  );

  // ---------------------------------------------------------------------------
  // Distribution
  // ---------------------------------------------------------------------------
  sf_distribute u_distribute (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slice_rst_n      (slice_rst_n),
    .wait_done        (wait_done),
    .lreq_valid       (lreq_valid),
    .lreq_slice       (lreq_data[SLICE_BITS-1:0]),
    .lreq_take        (lreq_take),
    .bcmp_valid       (bcmp_valid),
    .bcmp_slice       (bcmp_data[SLICE_BITS-1:0]),
    .bcmp_take        (bcmp_take),
    .rreq_valid       (rreq_valid),
    .rreq_slice       (rreq_data[SLICE_BITS-1:0]),
    .rreq_take        (rreq_take),
    .prsp_valid       (prsp_valid),
    .prsp_slice       (prsp_data[SLICE_BITS-1:0]),
    .prsp_take        (prsp_take),
    .lreq_credit      (lreq_credit),
    .bcmp_credit      (bcmp_credit),
    .rreq_credit      (rreq_credit),
    .prsp_credit      (prsp_credit),
    .lreq_slice_valid (lreq_slice_valid),
    .bcmp_slice_valid (bcmp_slice_valid),
    .rreq_slice_valid (rreq_slice_valid),
    .prsp_slice_valid (prsp_slice_valid),
    .pin_credit_start (pin_credit_start)
  );

  // ---------------------------------------------------------------------------
  // Spine stations
  // ---------------------------------------------------------------------------
  sf_station #(
    .LANES (NUM_SLICES),
    .WIDTH (SL_LREQ_BITS)
  ) u_station_lreq (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lreq_slice_valid),
    .in_data   (lreq_data[SLICE_BITS+:SL_LREQ_BITS]),
    .out_valid (lreq_station_valid),
    .out_data  (lreq_station_data)
  );

  sf_station #(
    .LANES (NUM_SLICES),
    .WIDTH (SL_BCMP_BITS)
  ) u_station_bcmp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (bcmp_slice_valid),
    .in_data   (bcmp_data[SLICE_BITS+:SL_BCMP_BITS]),
    .out_valid (bcmp_station_valid),
    .out_data  (bcmp_station_data)
  );

  sf_station #(
    .LANES (NUM_SLICES),
    .WIDTH (SL_RREQ_BITS)
  ) u_station_rreq (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (rreq_slice_valid),
    .in_data   (rreq_data[SLICE_BITS+:SL_RREQ_BITS]),
    .out_valid (rreq_station_valid),
    .out_data  (rreq_station_data)
  );

  sf_station #(
    .LANES (NUM_SLICES),
    .WIDTH (SL_PRSP_BITS)
  ) u_station_prsp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (prsp_slice_valid),
    .in_data   (prsp_data[SLICE_BITS+:SL_PRSP_BITS]),
    .out_valid (prsp_station_valid),
    .out_data  (prsp_station_data)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_slice
    logic reset_q;
    logic filter_enable_q;
    logic install_enable_q;

    // Reset and control registers placed next to the slice. They are kept
    // because synthesis would otherwise merge the eight equal copies.
    (* keep *)
    always_ff @(posedge clk) begin
      reset_q          <= core_rst_n;
      filter_enable_q  <= cfg_filter_enable && !slice_fence[i];
      install_enable_q <= cfg_install_enable && !slice_fence[i];
    end

    assign slice_rst_n[i]          = reset_q;
    assign slice_filter_enable[i]  = filter_enable_q;
    assign slice_install_enable[i] = install_enable_q;

    sf_slice u_slice (
      .clk                 (clk),
      .rst_n               (slice_rst_n[i]),
      .cfg_filter_enable   (slice_filter_enable[i]),
      .cfg_install_enable  (slice_install_enable[i]),
      .s_lreq_valid        (lreq_station_valid[i]),
      .s_lreq_data         (lreq_station_data),
      .s_lreq_credit       (lreq_credit[i]),
      .s_bcmp_valid        (bcmp_station_valid[i]),
      .s_bcmp_data         (bcmp_station_data),
      .s_bcmp_credit       (bcmp_credit[i]),
      .s_dec_valid         (dec_slice_valid[i]),
      .s_dec_data          (dec_slice_data[i]),
      .s_dec_credit        (dec_slice_credit[i]),
      .n_rreq_valid        (rreq_station_valid[i]),
      .n_rreq_data         (rreq_station_data),
      .n_rreq_credit       (rreq_credit[i]),
      .n_prsp_valid        (prsp_station_valid[i]),
      .n_prsp_data         (prsp_station_data),
      .n_prsp_credit       (prsp_credit[i]),
      .n_snp_valid         (snp_slice_valid[i]),
      .n_snp_data          (snp_slice_data[i]),
      .n_snp_credit        (snp_slice_credit[i]),
      .n_gnt_valid         (gnt_slice_valid[i]),
      .n_gnt_data          (gnt_slice_data[i]),
      .n_gnt_credit        (gnt_slice_credit[i]),
      .n_gnt_release       (gnt_release[i]),
      .stat_install        (stat_install[i]),
      .stat_protocol_error (stat_protocol_error[i]),
      .stat_parity_error   (stat_parity_error[i]),
      .scan_en             (scan_en),
      .test_mode           (test_mode),
      .scan_in             ('0),
      /* verilator lint_off PINCONNECTEMPTY */
      .scan_out            ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // ---------------------------------------------------------------------------
  // Merge and merge stations
  // ---------------------------------------------------------------------------
  sf_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slice_rst_n      (slice_rst_n),
    .scan_en          (scan_en),
    .credit_start     (merge_credit_start),
    .dec_slice_valid  (dec_slice_valid),
    .dec_slice_data   (dec_slice_data),
    .dec_slice_credit (dec_slice_credit),
    .dec_pin_credit   (dec_pin_credit),
    .dec_valid        (dec_merge_valid),
    .dec_data         (dec_merge_data),
    .snp_slice_valid  (snp_slice_valid),
    .snp_slice_data   (snp_slice_data),
    .snp_slice_credit (snp_slice_credit),
    .snp_pin_credit   (snp_pin_credit),
    .snp_valid        (snp_merge_valid),
    .snp_data         (snp_merge_data),
    .gnt_slice_valid  (gnt_slice_valid),
    .gnt_slice_data   (gnt_slice_data),
    .gnt_slice_credit (gnt_slice_credit),
    .gnt_pin_credit   (gnt_pin_credit),
    .gnt_valid        (gnt_merge_valid),
    .gnt_data         (gnt_merge_data),
    .gnt_release      (gnt_release)
  );

  sf_station #(
    .LANES (1),
    .WIDTH (SLICE_BITS + SL_DEC_BITS)
  ) u_station_dec (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (dec_merge_valid),
    .in_data   (dec_merge_data),
    .out_valid (dec_station_valid),
    .out_data  (dec_station_data)
  );

  sf_station #(
    .LANES (1),
    .WIDTH (SLICE_BITS + SL_SNP_BITS)
  ) u_station_snp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (snp_merge_valid),
    .in_data   (snp_merge_data),
    .out_valid (snp_station_valid),
    .out_data  (snp_station_data)
  );

  sf_station #(
    .LANES (1),
    .WIDTH (SLICE_BITS + SL_GNT_BITS)
  ) u_station_gnt (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (gnt_merge_valid),
    .in_data   (gnt_merge_data),
    .out_valid (gnt_station_valid),
    .out_data  (gnt_station_data)
  );

  // ---------------------------------------------------------------------------
  // Registers and ring node
  // ---------------------------------------------------------------------------
  sf_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .dec_sent            (s_dec_valid),
    .dec_bypass          (s_dec_data[0]),
    .snp_sent            (n_snp_valid),
    .gnt_sent            (n_gnt_valid),
    .gnt_recalled        (n_gnt_data[12]),
    .stat_install        (stat_install),
    .stat_protocol_error (stat_protocol_error),
    .stat_parity_error   (stat_parity_error),
    .cfg_filter_enable   (cfg_filter_enable),
    .cfg_install_enable  (cfg_install_enable),
    .cfg_slice_fence     (slice_fence),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_register    (request_register),
    .request_control     (request_control),
    .ring_ready          (ring_ready),
    .acknowledge_toggle  (acknowledge_toggle),
    .response_data       (response_data),
    .core_ready          (core_ready)
  );

  sf_ring_node u_ring_node (
    .clk                (w_ring_clk),
    .rst_n              (ring_rst_n),
    .scan_en            (scan_en),
    .w_ring_in_valid    (w_ring_in_valid),
    .w_ring_in_data     (w_ring_in_data),
    .w_ring_in_credit   (w_ring_in_credit),
    .w_ring_out_valid   (w_ring_out_valid),
    .w_ring_out_data    (w_ring_out_data),
    .w_ring_out_credit  (w_ring_out_credit),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_register   (request_register),
    .request_control    (request_control),
    .ring_ready         (ring_ready),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .core_ready         (core_ready)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched at layout
  assign scan_out = '0;

endmodule
