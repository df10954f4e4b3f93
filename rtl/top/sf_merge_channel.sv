// =============================================================================
// sf_merge_channel.sv : round-robin merge of one outbound channel
// =============================================================================

module sf_merge_channel
  import sf_pkg::*;
#(
  parameter int WIDTH = SL_DEC_BITS
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [NUM_SLICES-1:0]            slice_rst_n,
  input  logic                             scan_en,
  input  logic                             credit_start,

  // From the slices
  input  logic [NUM_SLICES-1:0]            slice_valid,
  input  logic [NUM_SLICES-1:0][WIDTH-1:0] slice_data,
  output logic [NUM_SLICES-1:0]            slice_credit,

  // Toward the pins
  input  logic                             pin_credit,
  output logic                             out_valid,
  output logic [SLICE_BITS-1:0]            out_slice,
  output logic [WIDTH-1:0]                 out_data
);

  localparam int PIN_COUNT_BITS = 4;

  logic [NUM_SLICES-1:0]            head_valid;
  logic [NUM_SLICES-1:0][WIDTH-1:0] head_data;
  logic [NUM_SLICES-1:0]            request;
  logic [NUM_SLICES-1:0]            masked;
  logic [NUM_SLICES-1:0]            pick;
  logic [NUM_SLICES-1:0]            grant;
  logic [NUM_SLICES-1:0]            priority_mask;
  logic [PIN_COUNT_BITS-1:0]        pin_credits;

  // ---------------------------------------------------------------------------
  // Queues and credit returns
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_slice
    sf_bypass_queue #(
      .DEPTH (MERGE_DEPTH),
      .WIDTH (WIDTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (slice_rst_n[i]),
      .scan_en   (scan_en),
      .in_valid  (slice_valid[i]),
      .in_data   (slice_data[i]),
      .out_valid (head_valid[i]),
      .out_data  (head_data[i]),
      .out_take  (grant[i])
    );

    sf_credit_return #(
      .DEPTH (MERGE_DEPTH)
    ) u_credit_return (
      .clk    (clk),
      .rst_n  (slice_rst_n[i]),
      .start  (credit_start),
      .freed  (grant[i]),
      .credit (slice_credit[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------
  assign request = head_valid & {NUM_SLICES{pin_credits != '0}};
  assign masked  = request & priority_mask;
  assign pick    = (masked != '0) ? masked : request;
  assign grant   = pick & (~pick + 1'b1);

  // Next search starts above the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (grant != '0) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Output select
  // ---------------------------------------------------------------------------
  always_comb begin
    out_data  = '0;
    out_slice = '0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      out_data  = out_data | (head_data[i] & {WIDTH{grant[i]}});
      out_slice = out_slice | (SLICE_BITS'(i) & {SLICE_BITS{grant[i]}});
    end
  end

  assign out_valid = (grant != '0);

  // ---------------------------------------------------------------------------
  // Pin credits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_credits <= '0;
    end else if (pin_credit && !out_valid) begin
      pin_credits <= pin_credits + 1'b1;
    end else if (out_valid && !pin_credit) begin
      pin_credits <= pin_credits - 1'b1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pin_credit && !out_valid && pin_credits == '1));
    end
  end

endmodule
