// =============================================================================
// sf_event_counter.sv : 32-bit wrapping status counter
// =============================================================================

module sf_event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic [8:0] low_sum;
  logic       carry_1;
  logic       carry_2;
  logic       carry_3;

  // The step is added to the low byte only. The upper bytes increment on
  // all-ones flags taken from the register, so no 32-bit carry chain forms.
  assign low_sum = {1'b0, count[7:0]} + 9'(step);
  assign carry_1 = low_sum[8];
  assign carry_2 = carry_1 && (&count[15:8]);
  assign carry_3 = carry_2 && (&count[23:16]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count[7:0] <= low_sum[7:0];
      if (carry_1) begin
        count[15:8] <= count[15:8] + 1'b1;
      end
      if (carry_2) begin
        count[23:16] <= count[23:16] + 1'b1;
      end
      if (carry_3) begin
        count[31:24] <= count[31:24] + 1'b1;
      end
    end
  end

endmodule
