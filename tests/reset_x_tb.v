// =============================================================================
// reset_x_tb.v : no unknown control output after both resets
// =============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  // ---------------------------------------------------------------------------
  // Schedule in ns
  // ---------------------------------------------------------------------------
  // Inputs are X until IDLE, and the resets are low from ASSERT until their
  // release. Checking starts at the later release and lasts 3,000 core cycles,
  // which covers the reset walk and the first credits.
  localparam real CORE_PERIOD  = 1.111;
  localparam real RING_PERIOD  = 10.0;
  localparam real ASSERT       = 50.0;
  localparam real IDLE         = 100.0;
  localparam real CORE_RELEASE = 200.0;
  localparam real RING_RELEASE = 233.0;
  localparam real CHECK_LENGTH = 3000 * CORE_PERIOD;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  reg clk          = 1'b0;
  reg w_ring_clk   = 1'b0;
  reg rst_n        = 1'b1;
  reg w_ring_rst_n = 1'b1;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2) w_ring_clk = ~w_ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------
  reg        s_lreq_valid      = 1'bx;
  reg [95:0] s_lreq_data       = {96{1'bx}};
  reg        s_bcmp_valid      = 1'bx;
  reg [15:0] s_bcmp_data       = {16{1'bx}};
  reg        s_dec_credit      = 1'bx;
  reg        n_rreq_valid      = 1'bx;
  reg [95:0] n_rreq_data       = {96{1'bx}};
  reg        n_prsp_valid      = 1'bx;
  reg [95:0] n_prsp_data       = {96{1'bx}};
  reg        n_snp_credit      = 1'bx;
  reg        n_gnt_credit      = 1'bx;
  reg        w_ring_in_valid   = 1'bx;
  reg [15:0] w_ring_in_data    = {16{1'bx}};
  reg        w_ring_out_credit = 1'bx;
  reg        scan_en           = 1'bx;
  reg        test_mode         = 1'bx;
  reg [16:0] scan_in           = {17{1'bx}};

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  wire        s_lreq_credit;
  wire        s_bcmp_credit;
  wire        s_dec_valid;
  wire [15:0] s_dec_data;
  wire        n_rreq_credit;
  wire        n_prsp_credit;
  wire        n_snp_valid;
  wire [63:0] n_snp_data;
  wire        n_gnt_valid;
  wire [15:0] n_gnt_data;
  wire        w_ring_in_credit;
  wire        w_ring_out_valid;
  wire [15:0] w_ring_out_data;
  wire [16:0] scan_out;

  sf_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_lreq_valid      (s_lreq_valid),
    .s_lreq_data       (s_lreq_data),
    .s_lreq_credit     (s_lreq_credit),
    .s_bcmp_valid      (s_bcmp_valid),
    .s_bcmp_data       (s_bcmp_data),
    .s_bcmp_credit     (s_bcmp_credit),
    .s_dec_valid       (s_dec_valid),
    .s_dec_data        (s_dec_data),
    .s_dec_credit      (s_dec_credit),
    .n_rreq_valid      (n_rreq_valid),
    .n_rreq_data       (n_rreq_data),
    .n_rreq_credit     (n_rreq_credit),
    .n_prsp_valid      (n_prsp_valid),
    .n_prsp_data       (n_prsp_data),
    .n_prsp_credit     (n_prsp_credit),
    .n_snp_valid       (n_snp_valid),
    .n_snp_data        (n_snp_data),
    .n_snp_credit      (n_snp_credit),
    .n_gnt_valid       (n_gnt_valid),
    .n_gnt_data        (n_gnt_data),
    .n_gnt_credit      (n_gnt_credit),
    .w_ring_clk        (w_ring_clk),
    .w_ring_rst_n      (w_ring_rst_n),
    .w_ring_in_valid   (w_ring_in_valid),
    .w_ring_in_data    (w_ring_in_data),
    .w_ring_in_credit  (w_ring_in_credit),
    .w_ring_out_valid  (w_ring_out_valid),
    .w_ring_out_data   (w_ring_out_data),
    .w_ring_out_credit (w_ring_out_credit),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Every valid and credit output, in this order
  wire [8:0] controls = {s_lreq_credit, s_bcmp_credit, s_dec_valid, n_rreq_credit,
                         n_prsp_credit, n_snp_valid, n_gnt_valid, w_ring_in_credit,
                         w_ring_out_valid};

  function [8*16-1:0] control_name;
    input integer position;
    case (position)
      8:       control_name = "s_lreq_credit";
      7:       control_name = "s_bcmp_credit";
      6:       control_name = "s_dec_valid";
      5:       control_name = "n_rreq_credit";
      4:       control_name = "n_prsp_credit";
      3:       control_name = "n_snp_valid";
      2:       control_name = "n_gnt_valid";
      1:       control_name = "w_ring_in_credit";
      default: control_name = "w_ring_out_valid";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Credit pulses
  // ---------------------------------------------------------------------------
  // Counted to show that the block left reset, and not judged here.
  reg     checking = 1'b0;
  integer credits [0:8];
  integer slot;

  initial
    for (slot = 0; slot < 9; slot = slot + 1)
      credits[slot] = 0;

  always @(posedge clk)
    if (checking) begin
      credits[8] = credits[8] + (s_lreq_credit === 1'b1);
      credits[7] = credits[7] + (s_bcmp_credit === 1'b1);
      credits[5] = credits[5] + (n_rreq_credit === 1'b1);
      credits[4] = credits[4] + (n_prsp_credit === 1'b1);
    end

  always @(posedge w_ring_clk)
    if (checking)
      credits[1] = credits[1] + (w_ring_in_credit === 1'b1);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  integer failures = 0;

  initial begin
    #(ASSERT);
    $display("control outputs before reset: %b", controls);
    rst_n        = 1'b0;
    w_ring_rst_n = 1'b0;

    #(IDLE - ASSERT);
    s_lreq_valid      = 1'b0;
    s_lreq_data       = 96'd0;
    s_bcmp_valid      = 1'b0;
    s_bcmp_data       = 16'd0;
    s_dec_credit      = 1'b0;
    n_rreq_valid      = 1'b0;
    n_rreq_data       = 96'd0;
    n_prsp_valid      = 1'b0;
    n_prsp_data       = 96'd0;
    n_snp_credit      = 1'b0;
    n_gnt_credit      = 1'b0;
    w_ring_in_valid   = 1'b0;
    w_ring_in_data    = 16'd0;
    w_ring_out_credit = 1'b0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = 17'd0;

    #(CORE_RELEASE - IDLE);
    rst_n = 1'b1;

    #(RING_RELEASE - CORE_RELEASE);
    w_ring_rst_n = 1'b1;
    checking     = 1'b1;
    check_now;

    #(CHECK_LENGTH);
    $display("credits returned: s_lreq %0d, s_bcmp %0d, n_rreq %0d, n_prsp %0d, w_ring_in %0d",
             credits[8], credits[7], credits[5], credits[4], credits[1]);
    if (failures == 0)
      $display("RESET X PASS: no control output X in %0d ns after both resets", $rtoi(CHECK_LENGTH));
    else
      $display("RESET X FAIL: %0d control outputs went X", failures);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  // Each output is reported once, at the first time it is X or Z.
  reg [8:0] reported = 9'd0;

  task check_now;
    integer index;
    for (index = 0; index < 9; index = index + 1)
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1 && !reported[index]) begin
        reported[index] = 1'b1;
        failures        = failures + 1;
        $display("X on %0s at %0.3f ns", control_name(index), $realtime);
      end
  endtask

  always @(controls)
    if (checking)
      check_now;

endmodule
