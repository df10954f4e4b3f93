// =============================================================================
// sf_lookup.sv : lookup pipeline, verdicts, write slot and reset walk
// =============================================================================

module sf_lookup
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        cfg_filter_enable,
  input  logic                        cfg_install_enable,

  // Slot state to the arbiter
  output logic                        walk_active,
  output logic                        write_pending,
  output logic                        e5_write_op,
  output logic [SET_BITS-1:0]         e5_set,
  output logic                        e6_write_op,
  output logic [SET_BITS-1:0]         e6_set,

  // Op from the arbiter, captured at E4
  input  logic                        issue_valid,
  input  logic                        issue_read,
  input  logic [1:0]                  issue_kind,
  input  logic [SLICE_REGION-1:0]     issue_region,
  input  logic [OP_TAG_BITS-1:0]      issue_tag,

  // Macro ports
  output logic [WAYS/2-1:0]           table_enable,
  output logic                        table_write,
  output logic [SET_BITS-1:0]         macro_address,
  output logic [2*WORD_BITS-1:0]      table_write_data,
  output logic                        lru_enable,
  output logic                        lru_write,
  output logic [WORD_BITS-1:0]        lru_write_data,

  // Table and pseudo-LRU read in E5
  output logic [TAG_BITS-1:0]         lookup_tag,
  input  logic [WAYS*WORD_BITS-1:0]   way_words,
  input  logic [WAYS-1:0]             way_valid,
  input  logic [WAYS-1:0]             way_hit,
  input  logic [WAYS-1:0]             parity_fail,
  input  logic [LRU_BITS-1:0]         read_lru,
  input  logic [WAYS-1:0]             read_parity,

  // Victim choice in E6
  output logic [LRU_BITS-1:0]         e6_lru,
  output logic [WAYS-1:0]             e6_way_valid,
  input  logic [WAY_BITS-1:0]         victim,
  input  logic [LRU_BITS-1:0]         lru_next,

  // Searches started in E5, allocations made in E6
  output logic [SLICE_REGION-1:0]     search_region,
  output logic [SLICE_REGION-1:0]     allocate_region,

  // Tracker
  input  logic [TRACKER_DEPTH-1:0]    tracker_match,
  output logic                        tracker_allocate,
  input  logic                        tracker_free_any,
  input  logic [ENTRY_BITS-1:0]       tracker_free_entry,
  input  logic [TRACKER_DEPTH-1:0]    tracker_live,

  // Probe table
  input  logic [PROBE_DEPTH-1:0]      probe_match,
  output logic                        probe_allocate,
  input  logic                        probe_free_any,
  input  logic [PROBE_BITS-1:0]       probe_free_entry,
  output logic [PROBE_DEPTH-1:0]      probe_cancel,
  output logic                        install_release,
  output logic [PROBE_BITS-1:0]       install_entry,

  // Recall queue
  input  logic                        recall_match,
  output logic                        recall_allocate,
  output logic [REMOTE_TAG_BITS-1:0]  recall_tag,
  output logic [TRACKER_DEPTH-1:0]    recall_vector,
  output logic                        recall_recalled,

  // Response unit
  output logic                        decision_push,
  output logic [SL_DEC_BITS-1:0]      decision_data,
  input  logic                        snoop_ready,
  output logic                        snoop_push,
  output logic [SL_SNP_BITS-1:0]      snoop_data,

  output logic                        stat_install,
  output logic                        stat_parity_error
);

  // ---------------------------------------------------------------------------
  // Reset walk
  // ---------------------------------------------------------------------------
  logic [SET_BITS-1:0] walk_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_set    <= '0;
    end else if (walk_active) begin
      walk_set <= walk_set + 1'b1;
      if (walk_set == '1) begin
        walk_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------
  // Slot owner in priority order: write slot, walk, issued lookup. A local
  // request other than a read leaves the macros idle.
  logic [WAY_BITS-2:0]           write_macro;
  logic [SET_BITS-1:0]           write_set;
  logic [2*WORD_BITS-1:0]        write_word;
  logic [LRU_BITS-1:0]           write_lru;
  logic [WAYS-1:0]               write_parity;
  logic                          lookup_read;

  assign lookup_read = issue_valid && issue_read;

  always_comb begin
    if (write_pending) begin
      macro_address = write_set;
    end else if (walk_active) begin
      macro_address = walk_set;
    end else begin
      macro_address = issue_region[SET_BITS-1:0];
    end
  end

  for (genvar k = 0; k < WAYS / 2; k++) begin : g_enable
    assign table_enable[k] = write_pending ? (write_macro == (WAY_BITS - 1)'(k)) :
                                             (walk_active || lookup_read);
  end

  assign table_write      = write_pending || walk_active;
  assign table_write_data = walk_active ? '0 : write_word;

  assign lru_enable     = write_pending || walk_active || lookup_read;
  assign lru_write      = write_pending || walk_active;
  assign lru_write_data = walk_active ? '0 :
                          {{(WORD_BITS - PARITY_LSB - WAYS){1'b0}},
                           write_parity,
                           {(PARITY_LSB - LRU_BITS){1'b0}},
                           write_lru};

  // ---------------------------------------------------------------------------
  // E5 stage, macros read
  // ---------------------------------------------------------------------------
  logic                     e5_valid;
  logic [1:0]               e5_kind;
  logic [SLICE_REGION-1:0]  e5_region;
  logic [OP_TAG_BITS-1:0]   e5_tag;
  logic                     e5_read;
  logic                     issue_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
    end else begin
      e5_valid <= issue_valid;
    end
  end

  sf_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    e5_kind   <= issue_kind;
    e5_region <= issue_region;
    e5_tag    <= issue_tag;
  end

  assign e5_read     = e5_valid && (e5_kind != KIND_LOCAL_OTHER);
  assign e5_write_op = e5_valid && e5_kind[1];
  assign e5_set      = e5_region[SET_BITS-1:0];
  assign lookup_tag  = e5_region[SLICE_REGION-1:SET_BITS];
  assign search_region = e5_region;

  // ---------------------------------------------------------------------------
  // E6 stage, compare results
  // ---------------------------------------------------------------------------
  logic                          e6_valid;
  logic [1:0]                    e6_kind;
  logic [SLICE_REGION-1:0]       e6_region;
  logic [OP_TAG_BITS-1:0]        e6_tag;
  logic [WAYS-1:0]               e6_way_hit;
  logic [WAYS-1:0]               e6_parity;
  logic [TRACKER_DEPTH-1:0]      e6_tracker_match;
  logic [PROBE_DEPTH-1:0]        e6_probe_match;
  logic                          e6_recall_match;
  logic                          e6_same_region;
  logic                          e6_tag_parity;
  logic [WAYS*WORD_BITS-1:0]     e6_words;
  logic                          stage_clk;
  logic                          words_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_valid          <= 1'b0;
      stat_parity_error <= 1'b0;
    end else begin
      e6_valid          <= e5_valid;
      stat_parity_error <= e5_read && (parity_fail != '0);
    end
  end

  sf_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (e5_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // The op one slot ahead is in E6 now. Its region is compared here so that
  // E6 can add the tracker entry or probe that it opens at E5.
  always_ff @(posedge stage_clk) begin
    e6_kind          <= e5_kind;
    e6_region        <= e5_region;
    e6_tag           <= e5_tag;
    e6_way_hit       <= way_hit;
    e6_way_valid     <= way_valid;
    e6_lru           <= read_lru;
    e6_parity        <= read_parity;
    e6_tracker_match <= tracker_match;
    e6_probe_match   <= probe_match;
    e6_recall_match  <= recall_match;
    e6_same_region   <= (e5_region == e6_region);
    e6_tag_parity    <= ^lookup_tag;
  end

  // Whole words are kept only for ops that can write back a way pair
  sf_clock_gate u_words_gate (
    .clk       (clk),
    .enable    (e5_write_op),
    .scan_en   (scan_en),
    .gated_clk (words_clk)
  );

  always_ff @(posedge words_clk) begin
    e6_words <= way_words;
  end

  // ---------------------------------------------------------------------------
  // E6 verdicts
  // ---------------------------------------------------------------------------
  logic                     ahead_bypass;
  logic [ENTRY_BITS-1:0]    ahead_entry;
  logic                     ahead_probe;
  logic [PROBE_BITS-1:0]    ahead_probe_entry;
  logic                     e6_local_read;
  logic                     e6_remote;
  logic                     e6_install;
  logic                     table_hit;
  logic                     recall_near;
  logic                     probe_near;
  logic                     bypass;
  logic                     probe_send;
  logic [TRACKER_DEPTH-1:0] ahead_tracker;
  logic [PROBE_DEPTH-1:0]   ahead_probes;

  assign e6_local_read = e6_valid && (e6_kind == KIND_LOCAL_READ);
  assign e6_remote     = e6_valid && (e6_kind == KIND_REMOTE);
  assign e6_install    = e6_valid && (e6_kind == KIND_INSTALL);
  assign e6_write_op   = e6_valid && e6_kind[1];
  assign e6_set        = e6_region[SET_BITS-1:0];

  // The set interlock keeps a read at least two slots behind a remote
  // request to its set, so the recall search in E5 already sees the entry.
  // Only the tracker entry and the probe opened one slot ahead are added.
  assign table_hit   = (e6_way_hit != '0);
  assign recall_near = e6_recall_match;
  assign probe_near  = (e6_probe_match != '0) || (ahead_probe && e6_same_region);

  // Local read
  assign bypass     = e6_local_read && table_hit && !recall_near && !probe_near &&
                      tracker_free_any && cfg_filter_enable;
  assign probe_send = e6_local_read && !table_hit && !recall_near && !probe_near &&
                      cfg_install_enable && probe_free_any && snoop_ready;

  assign allocate_region  = e6_region;
  assign tracker_allocate = bypass;
  assign probe_allocate   = probe_send;

  assign decision_push = e6_valid && !e6_kind[1];
  assign decision_data = {e6_tag[REQ_TAG_BITS-1:0],
                          bypass ? tracker_free_entry : ENTRY_BITS'(0),
                          bypass};

  assign snoop_push = probe_send;
  assign snoop_data = {probe_free_entry, e6_region};

  // Remote request
  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_ahead_tracker
    assign ahead_tracker[i] = ahead_bypass && e6_same_region &&
                              (ahead_entry == ENTRY_BITS'(i));
  end

  for (genvar i = 0; i < PROBE_DEPTH; i++) begin : g_ahead_probe
    assign ahead_probes[i] = ahead_probe && e6_same_region &&
                             (ahead_probe_entry == PROBE_BITS'(i));
  end

  assign recall_allocate = e6_remote;
  assign recall_tag      = e6_tag;
  assign recall_vector   = (e6_tracker_match | ahead_tracker) & tracker_live;
  assign recall_recalled = table_hit || (recall_vector != '0);
  assign probe_cancel    = e6_remote ? (e6_probe_match | ahead_probes) : '0;

  // Install. A remote request that cancels the probe reaches E6 before the
  // install is issued, because of the set interlock, so the cancel is seen
  // at the response head and no cancelled install gets this far.
  logic install_write;
  logic invalidate;

  assign install_entry   = e6_tag[PROBE_BITS-1:0];
  assign install_release = e6_install;
  assign install_write   = e6_install && !table_hit;
  assign invalidate      = e6_remote && table_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_bypass <= 1'b0;
      ahead_probe  <= 1'b0;
      stat_install <= 1'b0;
    end else begin
      ahead_bypass <= bypass;
      ahead_probe  <= probe_send;
      stat_install <= install_write;
    end
  end

  always_ff @(posedge clk) begin
    ahead_entry       <= tracker_free_entry;
    ahead_probe_entry <= probe_free_entry;
  end

  // ---------------------------------------------------------------------------
  // Write slot
  // ---------------------------------------------------------------------------
  // The write rewrites the whole way pair and the pseudo-LRU and parity word
  // from this op's own read, which the set interlock keeps up to date.
  logic [WAY_BITS-1:0]    hit_way;
  logic [WAY_BITS-1:0]    target_way;
  logic [WORD_BITS-1:0]   new_word;
  logic [2*WORD_BITS-1:0] old_pair;
  logic [2*WORD_BITS-1:0] new_pair;
  logic [WAYS-1:0]        new_parity;
  logic                   write_decided;
  logic                   write_clk;

  always_comb begin
    for (int b = 0; b < WAY_BITS; b++) begin
      hit_way[b] = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (((w >> b) & 1) == 1) begin
          hit_way[b] = hit_way[b] | e6_way_hit[w];
        end
      end
    end
  end

  assign target_way = e6_install ? victim : hit_way;
  assign new_word   = e6_install ? {{(WORD_BITS - WAY_STATE_LSB - 2){1'b0}},
                                    STATE_REMOTE_FREE,
                                    1'b1,
                                    e6_region[SLICE_REGION-1:SET_BITS]} : '0;
  assign old_pair   = e6_words[target_way[WAY_BITS-1:1]*2*WORD_BITS +: 2*WORD_BITS];
  assign new_pair   = target_way[0] ? {new_word, old_pair[WORD_BITS-1:0]} :
                                      {old_pair[2*WORD_BITS-1:WORD_BITS], new_word};

  always_comb begin
    new_parity = e6_parity;
    new_parity[target_way] = e6_install && e6_tag_parity;
  end

  assign write_decided = install_write || invalidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_decided;
    end
  end

  sf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_decided),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_macro  <= target_way[WAY_BITS-1:1];
    write_set    <= e6_region[SET_BITS-1:0];
    write_word   <= new_pair;
    write_parity <= new_parity;
    write_lru    <= e6_install ? lru_next : e6_lru;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(e6_valid && (e6_kind != KIND_LOCAL_OTHER) &&
                ((e6_way_hit & (e6_way_hit - 1'b1)) != '0)));
      assert (!(issue_valid && (write_pending || walk_active)));
      assert (!(bypass && !tracker_free_any));
      assert (!(issue_valid && issue_read &&
                ((e5_write_op && (issue_region[SET_BITS-1:0] == e5_set)) ||
                 (e6_write_op && (issue_region[SET_BITS-1:0] == e6_set)))));
    end
  end

endmodule
