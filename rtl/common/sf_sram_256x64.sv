// =============================================================================
// sf_sram_256x64.sv : single-port 256x64 table macro
// =============================================================================

module sf_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro draws its clock energy on every edge, with or without a
  // read or write, and keeps its read data while ce_in is low. Its clock
  // is therefore gated by the same enable.
  logic macro_clk;

  sf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
