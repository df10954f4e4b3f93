// =============================================================================
// fakeram_256x64.v : behavioural model of the fakeram_256x64 macro
// =============================================================================

// The kit's model ORs a write into the old word. This one replaces the
// word, as the macro does. A read returns the word before a write in the
// same cycle, and a cycle with ce_in low leaves rd_out unchanged. The
// testbench can invert read data through sf_tb_fault_pkg to make parity
// errors, and the stored word is never changed by that.
module fakeram_256x64 (
  input  wire              clk,
  input  wire              ce_in,
  input  wire              we_in,
  input  wire [7:0]        addr_in,
  input  wire [63:0]       wd_in,
  output reg  [63:0]       rd_out
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (sf_tb_fault_pkg::table_flip_enable && addr_in == sf_tb_fault_pkg::table_flip_address)
        rd_out <= memory[addr_in] ^ sf_tb_fault_pkg::table_flip_mask;
      else
        rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
