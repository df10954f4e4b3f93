// =============================================================================
// sf_reset_sync.sv : asynchronous assert, synchronous release reset
// =============================================================================

module sf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // ASAP7 has no scan flop with an asynchronous clear, so the stages are
  // plain flops cleared through the data input while the pin is low.
  always_ff @(posedge clk) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Reset bypass in test mode
  assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
