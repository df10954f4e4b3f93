// =============================================================================
// sf_table.sv : eight-way region table and tag compare
// =============================================================================

module sf_table
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,

  // Macro port, shared address and write data
  input  logic [WAYS/2-1:0]          enable,
  input  logic                       write,
  input  logic [SET_BITS-1:0]        address,
  input  logic [2*WORD_BITS-1:0]     write_data,

  // Lookup result, valid in the cycle after the address edge
  input  logic [TAG_BITS-1:0]        lookup_tag,
  input  logic [WAYS-1:0]            way_parity,
  output logic [WAYS*WORD_BITS-1:0]  way_words,
  output logic [WAYS-1:0]            way_valid,
  output logic [WAYS-1:0]            way_hit,
  output logic [WAYS-1:0]            parity_fail
);

  // ---------------------------------------------------------------------------
  // Macros, ways 2k and 2k+1 in macro k
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < WAYS / 2; k++) begin : g_macro
    sf_sram_256x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable[k]),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (way_words[k*2*WORD_BITS +: 2*WORD_BITS])
    );
  end

  // ---------------------------------------------------------------------------
  // Parity and tag compare
  // ---------------------------------------------------------------------------
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [WORD_BITS-1:0] word;

    assign word = way_words[w*WORD_BITS +: WORD_BITS];

    assign parity_fail[w] = (^word) ^ way_parity[w];
    assign way_valid[w]   = word[WAY_VALID] && !parity_fail[w];
    assign way_hit[w]     = way_valid[w] &&
                            (word[WAY_STATE_LSB +: 2] == STATE_REMOTE_FREE) &&
                            (word[TAG_BITS-1:0] == lookup_tag);
  end

endmodule
