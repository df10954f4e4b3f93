// =============================================================================
// reset_x_unreset.v : sf_top ports with one output register never reset
// =============================================================================

// Every control output is a register cleared by the core reset except
// n_gnt_valid, whose register has no reset and keeps its unknown start.
module sf_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        s_lreq_valid,
  input  wire [95:0] s_lreq_data,
  output reg         s_lreq_credit,
  input  wire        s_bcmp_valid,
  input  wire [15:0] s_bcmp_data,
  output reg         s_bcmp_credit,
  output reg         s_dec_valid,
  output wire [15:0] s_dec_data,
  input  wire        s_dec_credit,
  input  wire        n_rreq_valid,
  input  wire [95:0] n_rreq_data,
  output reg         n_rreq_credit,
  input  wire        n_prsp_valid,
  input  wire [95:0] n_prsp_data,
  output reg         n_prsp_credit,
  output reg         n_snp_valid,
  output wire [63:0] n_snp_data,
  input  wire        n_snp_credit,
  output reg         n_gnt_valid,
  output wire [15:0] n_gnt_data,
  input  wire        n_gnt_credit,
  input  wire        w_ring_clk,
  input  wire        w_ring_rst_n,
  input  wire        w_ring_in_valid,
  input  wire [15:0] w_ring_in_data,
  output reg         w_ring_in_credit,
  output reg         w_ring_out_valid,
  output wire [15:0] w_ring_out_data,
  input  wire        w_ring_out_credit,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [16:0] scan_in,
  output wire [16:0] scan_out
);

  assign s_dec_data      = 16'd0;
  assign n_snp_data      = 64'd0;
  assign n_gnt_data      = 16'd0;
  assign w_ring_out_data = 16'd0;
  assign scan_out        = 17'd0;

  always @(posedge clk)
    if (!rst_n) begin
      s_lreq_credit <= 1'b0;
      s_bcmp_credit <= 1'b0;
      s_dec_valid   <= 1'b0;
      n_rreq_credit <= 1'b0;
      n_prsp_credit <= 1'b0;
      n_snp_valid   <= 1'b0;
    end

  always @(posedge clk)
    n_gnt_valid <= n_gnt_valid;

  always @(posedge w_ring_clk)
    if (!w_ring_rst_n) begin
      w_ring_in_credit <= 1'b0;
      w_ring_out_valid <= 1'b0;
    end

endmodule
