// =============================================================================
// sf_probe_table.sv : open region probes and their cancel bits
// =============================================================================

module sf_probe_table
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Region search, started at E4
  input  logic [SLICE_REGION-1:0]  search_region,
  output logic [PROBE_DEPTH-1:0]   search_match,

  // Allocation at E6 of a local read miss
  input  logic                     allocate,
  input  logic [SLICE_REGION-1:0]  allocate_region,
  output logic                     free_any,
  output logic [PROBE_BITS-1:0]    free_entry,

  // Cancel at E6 of a remote request
  input  logic [PROBE_DEPTH-1:0]   cancel,

  // Release by the response head, and by an install at E6
  input  logic                     response_release,
  input  logic [PROBE_BITS-1:0]    response_entry,
  input  logic                     install_release,
  input  logic [PROBE_BITS-1:0]    install_entry,

  // Response head query
  input  logic [PROBE_BITS-1:0]    query_entry,
  output logic                     query_open,
  output logic                     query_cancel,
  output logic [SLICE_REGION-1:0]  query_region
);

  logic [PROBE_DEPTH-1:0]  open;
  logic [PROBE_DEPTH-1:0]  cancelled;
  logic [PROBE_DEPTH-1:0]  free_first;
  logic [PROBE_DEPTH-1:0]  released;
  logic [SLICE_REGION-1:0] region [PROBE_DEPTH];

  // ---------------------------------------------------------------------------
  // Lowest free entry
  // ---------------------------------------------------------------------------
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < PROBE_DEPTH; i++) begin
      free_first[i] = !open[i] && !seen;
      seen = seen || !open[i];
    end
  end

  always_comb begin
    for (int b = 0; b < PROBE_BITS; b++) begin
      free_entry[b] = 1'b0;
      for (int i = 0; i < PROBE_DEPTH; i++) begin
        if (((i >> b) & 1) == 1) begin
          free_entry[b] = free_entry[b] | free_first[i];
        end
      end
    end
  end

  assign free_any = !(&open);

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < PROBE_DEPTH; i++) begin : g_state
    assign released[i] = (response_release && (response_entry == PROBE_BITS'(i))) ||
                         (install_release && (install_entry == PROBE_BITS'(i)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open      <= '0;
      cancelled <= '0;
    end else begin
      if (allocate) begin
        open      <= (open & ~released) | free_first;
        cancelled <= (cancelled | (cancel & open)) & ~free_first;
      end else begin
        open      <= open & ~released;
        cancelled <= cancelled | (cancel & open);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Regions and search
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < PROBE_DEPTH; i++) begin : g_entry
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

    assign search_match[i] = open[i] && (region[i] == search_region);
  end

  // ---------------------------------------------------------------------------
  // Query
  // ---------------------------------------------------------------------------
  assign query_open   = open[query_entry];
  assign query_cancel = cancelled[query_entry];
  assign query_region = region[query_entry];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && !free_any));
      assert (!(allocate && ((cancel & free_first) != '0)));
      assert (!(install_release && cancelled[install_entry]));
    end
  end

endmodule
