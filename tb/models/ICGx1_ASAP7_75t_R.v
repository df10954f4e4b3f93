// =============================================================================
// ICGx1_ASAP7_75t_R.v : simulation model of the kit's clock gate cell
// =============================================================================

// Used by the project's own simulations of the RTL. The enable is held by a
// latch that is open while the clock is low, as in the cell.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
