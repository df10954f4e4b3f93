// =============================================================================
// sf_response.sv : decision, probe and grant outputs with credits
// =============================================================================

module sf_response
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Decisions from E6
  input  logic                    decision_push,
  input  logic [SL_DEC_BITS-1:0]  decision_data,
  output logic                    decision_sent,
  output logic                    s_dec_valid,
  output logic [SL_DEC_BITS-1:0]  s_dec_data,
  input  logic                    s_dec_credit,

  // Region probes from E6, sent only with a credit in hand
  output logic                    snoop_ready,
  input  logic                    snoop_push,
  input  logic [SL_SNP_BITS-1:0]  snoop_data,
  output logic                    n_snp_valid,
  output logic [SL_SNP_BITS-1:0]  n_snp_data,
  input  logic                    n_snp_credit,

  // Grants from the recall queue
  input  logic                    grant_valid,
  input  logic [SL_GNT_BITS-1:0]  grant_data,
  output logic                    grant_accept,
  output logic                    n_gnt_valid,
  output logic [SL_GNT_BITS-1:0]  n_gnt_data,
  input  logic                    n_gnt_credit
);

  localparam int CREDIT_BITS = $clog2(MERGE_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] decision_credit;
  logic                   queue_valid;
  logic [SL_DEC_BITS-1:0] queue_head;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   decision_send;
  logic                   decision_clk;

  // A decision goes straight to the output register when the queue is empty
  // and a credit is in hand, which keeps the unloaded path at E6.
  assign decision_send = (decision_credit != '0) && (queue_valid || decision_push);
  assign queue_pop     = decision_send && queue_valid;
  assign queue_push    = decision_push && !(decision_send && !queue_valid);
  assign decision_sent = decision_send;

  sf_queue #(
    .WIDTH (SL_DEC_BITS),
    .DEPTH (DECISION_DEPTH)
  ) u_decision_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_data  (decision_data),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head)
  );

  sf_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (decision_send),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    s_dec_data <= queue_valid ? queue_head : decision_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_dec_valid     <= 1'b0;
      decision_credit <= '0;
    end else begin
      s_dec_valid     <= decision_send;
      decision_credit <= decision_credit + CREDIT_BITS'(s_dec_credit) - CREDIT_BITS'(decision_send);
    end
  end

  // ---------------------------------------------------------------------------
  // Region probes
  // ---------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] snoop_credit;
  logic                   snoop_clk;

  assign snoop_ready = (snoop_credit != '0);

  sf_clock_gate u_snoop_gate (
    .clk       (clk),
    .enable    (snoop_push),
    .scan_en   (scan_en),
    .gated_clk (snoop_clk)
  );

  always_ff @(posedge snoop_clk) begin
    n_snp_data <= snoop_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_snp_valid  <= 1'b0;
      snoop_credit <= '0;
    end else begin
      n_snp_valid  <= snoop_push;
      snoop_credit <= snoop_credit + CREDIT_BITS'(n_snp_credit) - CREDIT_BITS'(snoop_push);
    end
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] grant_credit;
  logic                   grant_clk;

  assign grant_accept = grant_valid && (grant_credit != '0);

  sf_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (grant_accept),
    .scan_en   (scan_en),
    .gated_clk (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    n_gnt_data <= grant_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_gnt_valid  <= 1'b0;
      grant_credit <= '0;
    end else begin
      n_gnt_valid  <= grant_accept;
      grant_credit <= grant_credit + CREDIT_BITS'(n_gnt_credit) - CREDIT_BITS'(grant_accept);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s_dec_credit && !decision_send && (decision_credit == CREDIT_BITS'(MERGE_DEPTH))));
      assert (!(n_snp_credit && !snoop_push && (snoop_credit == CREDIT_BITS'(MERGE_DEPTH))));
      assert (!(n_gnt_credit && !grant_accept && (grant_credit == CREDIT_BITS'(MERGE_DEPTH))));
      assert (!(snoop_push && !snoop_ready));
    end
  end

endmodule
