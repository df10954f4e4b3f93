// =============================================================================
// sf_lru_parity.sv : pseudo-LRU and parity macro, victim choice
// =============================================================================

module sf_lru_parity
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  // Macro port
  input  logic                  enable,
  input  logic                  write,
  input  logic [SET_BITS-1:0]   address,
  input  logic [WORD_BITS-1:0]  write_data,
  output logic [LRU_BITS-1:0]   read_lru,
  output logic [WAYS-1:0]       read_parity,

  // Victim for a recording, from the registered lookup
  input  logic [LRU_BITS-1:0]   lru,
  input  logic [WAYS-1:0]       way_valid,
  output logic [WAY_BITS-1:0]   victim,
  output logic [LRU_BITS-1:0]   lru_next
);

  logic [WORD_BITS-1:0] read_data;

  sf_sram_256x32 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  assign read_lru    = read_data[LRU_BITS-1:0];
  assign read_parity = read_data[PARITY_LSB +: WAYS];

  // Bits [31:16] and [7] are written as zero and never read.
  logic [WORD_BITS-PARITY_LSB-WAYS-1:0] unused_high;
  logic [PARITY_LSB-LRU_BITS-1:0]       unused_gap;

  assign unused_high = read_data[WORD_BITS-1:PARITY_LSB+WAYS];
  assign unused_gap  = read_data[PARITY_LSB-1:LRU_BITS];

  // ---------------------------------------------------------------------------
  // Victim
  // ---------------------------------------------------------------------------
  logic [WAY_BITS-1:0] tree_way;
  logic [WAY_BITS-1:0] free_way;
  logic [WAYS-1:0]     free_first;
  logic                free_any;

  // Way the tree points to, bit 0 picking the half
  assign tree_way[2] = lru[0];
  assign tree_way[1] = tree_way[2] ? lru[2] : lru[1];
  assign tree_way[0] = lru[3 + {tree_way[2], tree_way[1]}];

  // Lowest way that is not valid
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      free_first[w] = !way_valid[w] && !seen;
      seen = seen || !way_valid[w];
    end
  end

  always_comb begin
    for (int b = 0; b < WAY_BITS; b++) begin
      free_way[b] = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (((w >> b) & 1) == 1) begin
          free_way[b] = free_way[b] | free_first[w];
        end
      end
    end
  end

  assign free_any = !(&way_valid);

  assign victim = free_any ? free_way : tree_way;

  // Every tree bit on the path to the victim points away from it
  always_comb begin
    lru_next = lru;
    lru_next[0] = !victim[2];
    lru_next[1 + victim[2]] = !victim[1];
    lru_next[3 + {victim[2], victim[1]}] = !victim[0];
  end

endmodule
