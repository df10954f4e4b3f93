// =============================================================================
// sf_tracker.sv : in-flight bypass tracker
// =============================================================================

module sf_tracker
  import sf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Region search, started at E4
  input  logic [SLICE_REGION-1:0]   search_region,
  output logic [TRACKER_DEPTH-1:0]  search_match,

  // Allocation at E6 of a BYPASS
  input  logic                      allocate,
  input  logic [SLICE_REGION-1:0]   allocate_region,
  output logic                      free_any,
  output logic [ENTRY_BITS-1:0]     free_entry,

  // Completion head
  input  logic                      completion_valid,
  input  logic [ENTRY_BITS-1:0]     completion_entry,
  output logic [TRACKER_DEPTH-1:0]  completion_free,
  output logic                      completion_error,

  // Entries still live after this cycle's completion
  output logic [TRACKER_DEPTH-1:0]  live
);

  logic [TRACKER_DEPTH-1:0] valid;
  logic [TRACKER_DEPTH-1:0] free_first;
  logic [SLICE_REGION-1:0]  region [TRACKER_DEPTH];

  // ---------------------------------------------------------------------------
  // Lowest free entry
  // ---------------------------------------------------------------------------
  // Taken from the valid bits before this cycle's completion, so an entry is
  // never freed and allocated again at one edge.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      free_first[i] = !valid[i] && !seen;
      seen = seen || !valid[i];
    end
  end

  // Index bits are plain OR terms of the one-hot vector. A constant-valued
  // mux here is taken by synthesis for a state machine on the next register.
  always_comb begin
    for (int b = 0; b < ENTRY_BITS; b++) begin
      free_entry[b] = 1'b0;
      for (int i = 0; i < TRACKER_DEPTH; i++) begin
        if (((i >> b) & 1) == 1) begin
          free_entry[b] = free_entry[b] | free_first[i];
        end
      end
    end
  end

  assign free_any = !(&valid);

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_free
    assign completion_free[i] = completion_valid && valid[i] &&
                                (completion_entry == ENTRY_BITS'(i));
  end

  assign completion_error = completion_valid && !(|completion_free);
  assign live             = valid & ~completion_free;

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (allocate) begin
      valid <= live | free_first;
    end else begin
      valid <= live;
    end
  end

  // ---------------------------------------------------------------------------
  // Regions and search
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_entry
    logic write_enable;
    logic entry_clk;

    assign write_enable = allocate && free_first[i];

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [SLICE_REGION-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= allocate_region;
    end

    assign region[i] = stored;

    assign search_match[i] = valid[i] && (region[i] == search_region);
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && !free_any));
      assert (!(allocate && ((free_first & completion_free) != '0)));
    end
  end

endmodule
