// =============================================================================
// fakeram7_256x32.v : behavioural model of the fakeram7_256x32 macro
// =============================================================================

// The kit's model ORs a write into the old word. This one replaces the
// word, as the macro does. A read returns the word before a write in the
// same cycle, and a cycle with ce_in low leaves rd_out unchanged.
module fakeram7_256x32 (
  input  wire              clk,
  input  wire              ce_in,
  input  wire              we_in,
  input  wire [7:0]        addr_in,
  input  wire [31:0]       wd_in,
  output reg  [31:0]       rd_out
);

  reg [31:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
