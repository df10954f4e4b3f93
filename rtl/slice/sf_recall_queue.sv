// =============================================================================
// sf_recall_queue.sv : open recalls, match vectors and grant order
// =============================================================================

module sf_recall_queue
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Region search, started at E4
  input  logic [SLICE_REGION-1:0]    search_region,
  output logic                       search_match,

  // Allocation at E6 of a remote request
  input  logic                       allocate,
  input  logic [SLICE_REGION-1:0]    allocate_region,
  input  logic [REMOTE_TAG_BITS-1:0] allocate_tag,
  input  logic [TRACKER_DEPTH-1:0]   allocate_vector,
  input  logic                       allocate_recalled,

  // Tracker entries freed by this cycle's completion
  input  logic [TRACKER_DEPTH-1:0]   completion_free,

  // Grants
  output logic                       grant_valid,
  output logic [SL_GNT_BITS-1:0]     grant_data,
  input  logic                       grant_accept,
  input  logic                       n_gnt_release
);

  localparam int INDEX_BITS = $clog2(RECALL_DEPTH);

  logic [RECALL_DEPTH-1:0]    open;
  logic [RECALL_DEPTH-1:0]    sent;
  logic [RECALL_DEPTH-1:0]    free_first;
  logic [RECALL_DEPTH-1:0]    pending;
  logic [RECALL_DEPTH-1:0]    drained;
  logic [RECALL_DEPTH-1:0]    becoming;
  logic [RECALL_DEPTH-1:0]    select;
  logic [RECALL_DEPTH-1:0]    send_onehot;
  logic [RECALL_DEPTH-1:0]    release_onehot;
  logic [RECALL_DEPTH-1:0]    ahead [RECALL_DEPTH];
  logic [TRACKER_DEPTH-1:0]   vector [RECALL_DEPTH];
  logic [SLICE_REGION-1:0]    region [RECALL_DEPTH];
  logic [SL_GNT_BITS-1:0]     grant [RECALL_DEPTH];
  logic                       new_empty;
  logic                       direct;
  logic                       pending_any;
  logic [INDEX_BITS-1:0]      send_index;
  logic [INDEX_BITS-1:0]      release_index;
  logic                       order_valid;

  // ---------------------------------------------------------------------------
  // Lowest free entry
  // ---------------------------------------------------------------------------
  // The arbiter reserves an entry before the remote request leaves its queue,
  // so one is always free here.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < RECALL_DEPTH; i++) begin
      free_first[i] = !open[i] && !seen;
      seen = seen || !open[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Grant readiness
  // ---------------------------------------------------------------------------
  assign new_empty = (allocate_vector == '0);

  for (genvar i = 0; i < RECALL_DEPTH; i++) begin : g_ready
    assign pending[i] = open[i] && !sent[i] && (vector[i] == '0);
    assign drained[i] = open[i] && (vector[i] != '0) &&
                        ((vector[i] & ~completion_free) == '0);
  end

  assign pending_any = |pending;
  assign direct      = grant_accept && !pending_any;

  for (genvar i = 0; i < RECALL_DEPTH; i++) begin : g_becoming
    assign becoming[i] = (allocate && free_first[i] && new_empty && !direct) || drained[i];
  end

  // ---------------------------------------------------------------------------
  // Readiness order
  // ---------------------------------------------------------------------------
  // One bit per pair of entries records which of the two became ready first,
  // and entries that become ready in one cycle are ordered by index. The bit
  // ahead[i][j] is 1 when entry j became ready before entry i.
  for (genvar i = 0; i < RECALL_DEPTH; i++) begin : g_row
    for (genvar j = 0; j < RECALL_DEPTH; j++) begin : g_column
      if (i < j) begin : g_pair
        logic first;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            first <= 1'b0;
          end else if (becoming[i] || becoming[j]) begin
            first <= becoming[i] ? (becoming[j] || !pending[j]) : pending[i];
          end
        end

        assign ahead[j][i] = first;
        assign ahead[i][j] = !first;
      end else if (i == j) begin : g_self
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < RECALL_DEPTH; i++) begin : g_select
    assign select[i] = pending[i] && ((pending & ahead[i]) == '0);
  end

  // ---------------------------------------------------------------------------
  // Grant to the response unit
  // ---------------------------------------------------------------------------
  // A new recall with nothing to wait for goes out at its own E6 when no
  // older grant is waiting.
  always_comb begin
    grant_data = '0;
    for (int i = 0; i < RECALL_DEPTH; i++) begin
      if (select[i]) begin
        grant_data = grant_data | grant[i];
      end
    end
    if (!pending_any) begin
      grant_data = {allocate_recalled, allocate_tag};
    end
  end

  assign grant_valid = pending_any || (allocate && new_empty);

  always_comb begin
    send_onehot = '0;
    if (grant_accept) begin
      send_onehot = pending_any ? select : free_first;
    end
  end

  always_comb begin
    for (int b = 0; b < INDEX_BITS; b++) begin
      send_index[b] = 1'b0;
      for (int i = 0; i < RECALL_DEPTH; i++) begin
        if (((i >> b) & 1) == 1) begin
          send_index[b] = send_index[b] | send_onehot[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sent grants, oldest first, released by the top
  // ---------------------------------------------------------------------------
  sf_queue #(
    .WIDTH (INDEX_BITS),
    .DEPTH (RECALL_DEPTH)
  ) u_sent_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (grant_accept),
    .push_data  (send_index),
    .pop        (n_gnt_release),
    .head_valid (order_valid),
    .head_data  (release_index)
  );

  for (genvar i = 0; i < RECALL_DEPTH; i++) begin : g_release
    assign release_onehot[i] = n_gnt_release && (release_index == INDEX_BITS'(i));
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      sent <= '0;
    end else begin
      if (allocate) begin
        open <= (open & ~release_onehot) | free_first;
      end else begin
        open <= open & ~release_onehot;
      end
      sent <= (sent & ~release_onehot) | send_onehot;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [RECALL_DEPTH-1:0] match;

  for (genvar i = 0; i < RECALL_DEPTH; i++) begin : g_entry
    logic write_enable;
    logic vector_enable;
    logic entry_clk;
    logic vector_clk;

    assign write_enable  = allocate && free_first[i];
    assign vector_enable = write_enable || (open[i] && ((vector[i] & completion_free) != '0));

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    sf_clock_gate u_vector_gate (
      .clk       (clk),
      .enable    (vector_enable),
      .scan_en   (scan_en),
      .gated_clk (vector_clk)
    );

    logic [SLICE_REGION-1:0]  stored_region;
    logic [SL_GNT_BITS-1:0]   stored_grant;
    logic [TRACKER_DEPTH-1:0] stored_vector;

    always_ff @(posedge entry_clk) begin
      stored_region <= allocate_region;
      stored_grant  <= {allocate_recalled, allocate_tag};
    end

    always_ff @(posedge vector_clk) begin
      if (write_enable) begin
        stored_vector <= allocate_vector;
      end else begin
        stored_vector <= stored_vector & ~completion_free;
      end
    end

    assign region[i] = stored_region;
    assign grant[i]  = stored_grant;
    assign vector[i] = stored_vector;

    assign match[i] = open[i] && (region[i] == search_region);
  end

  assign search_match = |match;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && (free_first == '0)));
      assert (!(grant_accept && !grant_valid));
      assert (!(n_gnt_release && !order_valid));
      assert (!(n_gnt_release && ((release_onehot & sent & open) == '0)));
      assert ((select & (select - 1'b1)) == '0);
    end
  end

endmodule
