// =============================================================================
// sf_credit_return.sv : initial and returned credit pulses
// =============================================================================

module sf_credit_return #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic freed,
  output logic credit
);

  localparam int OWED_BITS = $clog2(DEPTH + 1);

  logic [OWED_BITS-1:0] owed;
  logic                 send;

  // A freed entry is returned at once, so the owed count only ever holds
  // initial credits and those delayed behind them.
  assign send = freed || (owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= '0;
      credit <= 1'b0;
    end else begin
      credit <= send;
      if (start) begin
        owed <= OWED_BITS'(DEPTH);
      end else if (!freed && owed != '0) begin
        owed <= owed - 1'b1;
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && (freed || owed != '0)));
    end
  end

endmodule
