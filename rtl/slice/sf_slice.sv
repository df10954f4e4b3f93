// =============================================================================
// sf_slice.sv : one snoop filter slice, hardened and placed eight times
// =============================================================================

module sf_slice
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Control from the register block
  input  logic                     cfg_filter_enable,
  input  logic                     cfg_install_enable,

  // South bus: local requests, completions, decisions
  input  logic                     s_lreq_valid,
  input  logic [SL_LREQ_BITS-1:0]  s_lreq_data,
  output logic                     s_lreq_credit,
  input  logic                     s_bcmp_valid,
  input  logic [SL_BCMP_BITS-1:0]  s_bcmp_data,
  output logic                     s_bcmp_credit,
  output logic                     s_dec_valid,
  output logic [SL_DEC_BITS-1:0]   s_dec_data,
  input  logic                     s_dec_credit,

  // North bus: remote requests, probe responses, probes, grants
  input  logic                     n_rreq_valid,
  input  logic [SL_RREQ_BITS-1:0]  n_rreq_data,
  output logic                     n_rreq_credit,
  input  logic                     n_prsp_valid,
  input  logic [SL_PRSP_BITS-1:0]  n_prsp_data,
  output logic                     n_prsp_credit,
  output logic                     n_snp_valid,
  output logic [SL_SNP_BITS-1:0]   n_snp_data,
  input  logic                     n_snp_credit,
  output logic                     n_gnt_valid,
  output logic [SL_GNT_BITS-1:0]   n_gnt_data,
  input  logic                     n_gnt_credit,
  input  logic                     n_gnt_release,

  // Status events, one pulse each
  output logic                     stat_install,
  output logic                     stat_protocol_error,
  output logic                     stat_parity_error,

  // Scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Scan, chains stitched at layout
  // ---------------------------------------------------------------------------
  logic unused_test;

  assign scan_out    = '0;
  assign unused_test = ^{test_mode, scan_in};

  // ---------------------------------------------------------------------------
  // Ingress and slot arbiter
  // ---------------------------------------------------------------------------
  logic                       walk_active;
  logic                       write_pending;
  logic                       e5_write_op;
  logic [SET_BITS-1:0]        e5_set;
  logic                       e6_write_op;
  logic [SET_BITS-1:0]        e6_set;
  logic                       decision_sent;
  logic                       completion_valid;
  logic [ENTRY_BITS-1:0]      completion_entry;
  logic                       completion_error;
  logic [PROBE_BITS-1:0]      probe_query_entry;
  logic                       probe_query_open;
  logic                       probe_query_cancel;
  logic [SLICE_REGION-1:0]    probe_query_region;
  logic                       probe_release;
  logic                       issue_valid;
  logic                       issue_read;
  logic [1:0]                 issue_kind;
  logic [SLICE_REGION-1:0]    issue_region;
  logic [OP_TAG_BITS-1:0]     issue_tag;

  sf_slice_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_install_enable  (cfg_install_enable),
    .s_lreq_valid        (s_lreq_valid),
    .s_lreq_data         (s_lreq_data),
    .s_lreq_credit       (s_lreq_credit),
    .s_bcmp_valid        (s_bcmp_valid),
    .s_bcmp_data         (s_bcmp_data),
    .s_bcmp_credit       (s_bcmp_credit),
    .n_rreq_valid        (n_rreq_valid),
    .n_rreq_data         (n_rreq_data),
    .n_rreq_credit       (n_rreq_credit),
    .n_prsp_valid        (n_prsp_valid),
    .n_prsp_data         (n_prsp_data),
    .n_prsp_credit       (n_prsp_credit),
    .n_gnt_release       (n_gnt_release),
    .walk_active         (walk_active),
    .write_pending       (write_pending),
    .e5_write_op         (e5_write_op),
    .e5_set              (e5_set),
    .e6_write_op         (e6_write_op),
    .e6_set              (e6_set),
    .decision_sent       (decision_sent),
    .completion_valid    (completion_valid),
    .completion_entry    (completion_entry),
    .completion_error    (completion_error),
    .probe_query_entry   (probe_query_entry),
    .probe_query_open    (probe_query_open),
    .probe_query_cancel  (probe_query_cancel),
    .probe_query_region  (probe_query_region),
    .probe_release       (probe_release),
    .issue_valid         (issue_valid),
    .issue_read          (issue_read),
    .issue_kind          (issue_kind),
    .issue_region        (issue_region),
    .issue_tag           (issue_tag),
    .stat_protocol_error (stat_protocol_error)
  );

  // ---------------------------------------------------------------------------
  // Lookup pipeline
  // ---------------------------------------------------------------------------
  logic [WAYS/2-1:0]          table_enable;
  logic                       table_write;
  logic [SET_BITS-1:0]        macro_address;
  logic [2*WORD_BITS-1:0]     table_write_data;
  logic                       lru_enable;
  logic                       lru_write;
  logic [WORD_BITS-1:0]       lru_write_data;
  logic [TAG_BITS-1:0]        lookup_tag;
  logic [WAYS*WORD_BITS-1:0]  way_words;
  logic [WAYS-1:0]            way_valid;
  logic [WAYS-1:0]            way_hit;
  logic [WAYS-1:0]            parity_fail;
  logic [LRU_BITS-1:0]        read_lru;
  logic [WAYS-1:0]            read_parity;
  logic [LRU_BITS-1:0]        e6_lru;
  logic [WAYS-1:0]            e6_way_valid;
  logic [WAY_BITS-1:0]        victim;
  logic [LRU_BITS-1:0]        lru_next;
  logic [SLICE_REGION-1:0]    search_region;
  logic [SLICE_REGION-1:0]    allocate_region;
  logic [TRACKER_DEPTH-1:0]   tracker_match;
  logic                       tracker_allocate;
  logic                       tracker_free_any;
  logic [ENTRY_BITS-1:0]      tracker_free_entry;
  logic [TRACKER_DEPTH-1:0]   tracker_live;
  logic [TRACKER_DEPTH-1:0]   completion_free;
  logic [PROBE_DEPTH-1:0]     probe_match;
  logic                       probe_allocate;
  logic                       probe_free_any;
  logic [PROBE_BITS-1:0]      probe_free_entry;
  logic [PROBE_DEPTH-1:0]     probe_cancel;
  logic                       install_release;
  logic [PROBE_BITS-1:0]      install_entry;
  logic                       recall_match;
  logic                       recall_allocate;
  logic [REMOTE_TAG_BITS-1:0] recall_tag;
  logic [TRACKER_DEPTH-1:0]   recall_vector;
  logic                       recall_recalled;
  logic                       decision_push;
  logic [SL_DEC_BITS-1:0]     decision_data;
  logic                       snoop_ready;
  logic                       snoop_push;
  logic [SL_SNP_BITS-1:0]     snoop_data;

  sf_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_filter_enable   (cfg_filter_enable),
    .cfg_install_enable  (cfg_install_enable),
    .walk_active         (walk_active),
    .write_pending       (write_pending),
    .e5_write_op         (e5_write_op),
    .e5_set              (e5_set),
    .e6_write_op         (e6_write_op),
    .e6_set              (e6_set),
    .issue_valid         (issue_valid),
    .issue_read          (issue_read),
    .issue_kind          (issue_kind),
    .issue_region        (issue_region),
    .issue_tag           (issue_tag),
    .table_enable        (table_enable),
    .table_write         (table_write),
    .macro_address       (macro_address),
    .table_write_data    (table_write_data),
    .lru_enable          (lru_enable),
    .lru_write           (lru_write),
    .lru_write_data      (lru_write_data),
    .lookup_tag          (lookup_tag),
    .way_words           (way_words),
    .way_valid           (way_valid),
    .way_hit             (way_hit),
    .parity_fail         (parity_fail),
    .read_lru            (read_lru),
    .read_parity         (read_parity),
    .e6_lru              (e6_lru),
    .e6_way_valid        (e6_way_valid),
    .victim              (victim),
    .lru_next            (lru_next),
    .search_region       (search_region),
    .allocate_region     (allocate_region),
    .tracker_match       (tracker_match),
    .tracker_allocate    (tracker_allocate),
    .tracker_free_any    (tracker_free_any),
    .tracker_free_entry  (tracker_free_entry),
    .tracker_live        (tracker_live),
    .probe_match         (probe_match),
    .probe_allocate      (probe_allocate),
    .probe_free_any      (probe_free_any),
    .probe_free_entry    (probe_free_entry),
    .probe_cancel        (probe_cancel),
    .install_release     (install_release),
    .install_entry       (install_entry),
    .recall_match        (recall_match),
    .recall_allocate     (recall_allocate),
    .recall_tag          (recall_tag),
    .recall_vector       (recall_vector),
    .recall_recalled     (recall_recalled),
    .decision_push       (decision_push),
    .decision_data       (decision_data),
    .snoop_ready         (snoop_ready),
    .snoop_push          (snoop_push),
    .snoop_data          (snoop_data),
    .stat_install        (stat_install),
    .stat_parity_error   (stat_parity_error)
  );

  // ---------------------------------------------------------------------------
  // Table and pseudo-LRU macros
  // ---------------------------------------------------------------------------
  sf_table u_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (table_enable),
    .write       (table_write),
    .address     (macro_address),
    .write_data  (table_write_data),
    .lookup_tag  (lookup_tag),
    .way_parity  (read_parity),
    .way_words   (way_words),
    .way_valid   (way_valid),
    .way_hit     (way_hit),
    .parity_fail (parity_fail)
  );

  sf_lru_parity u_lru_parity (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (lru_enable),
    .write       (lru_write),
    .address     (macro_address),
    .write_data  (lru_write_data),
    .read_lru    (read_lru),
    .read_parity (read_parity),
    .lru         (e6_lru),
    .way_valid   (e6_way_valid),
    .victim      (victim),
    .lru_next    (lru_next)
  );

  // ---------------------------------------------------------------------------
  // Tracker, probe table and recall queue
  // ---------------------------------------------------------------------------
  sf_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .search_region    (search_region),
    .search_match     (tracker_match),
    .allocate         (tracker_allocate),
    .allocate_region  (allocate_region),
    .free_any         (tracker_free_any),
    .free_entry       (tracker_free_entry),
    .completion_valid (completion_valid),
    .completion_entry (completion_entry),
    .completion_free  (completion_free),
    .completion_error (completion_error),
    .live             (tracker_live)
  );

  sf_probe_table u_probe_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .search_region    (search_region),
    .search_match     (probe_match),
    .allocate         (probe_allocate),
    .allocate_region  (allocate_region),
    .free_any         (probe_free_any),
    .free_entry       (probe_free_entry),
    .cancel           (probe_cancel),
    .response_release (probe_release),
    .response_entry   (probe_query_entry),
    .install_release  (install_release),
    .install_entry    (install_entry),
    .query_entry      (probe_query_entry),
    .query_open       (probe_query_open),
    .query_cancel     (probe_query_cancel),
    .query_region     (probe_query_region)
  );

  logic                   grant_valid;
  logic [SL_GNT_BITS-1:0] grant_data;
  logic                   grant_accept;

  sf_recall_queue u_recall_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .search_region     (search_region),
    .search_match      (recall_match),
    .allocate          (recall_allocate),
    .allocate_region   (allocate_region),
    .allocate_tag      (recall_tag),
    .allocate_vector   (recall_vector),
    .allocate_recalled (recall_recalled),
    .completion_free   (completion_free),
    .grant_valid       (grant_valid),
    .grant_data        (grant_data),
    .grant_accept      (grant_accept),
    .n_gnt_release     (n_gnt_release)
  );

  // ---------------------------------------------------------------------------
  // Output queues
  // ---------------------------------------------------------------------------
  sf_response u_response (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .decision_push (decision_push),
    .decision_data (decision_data),
    .decision_sent (decision_sent),
    .s_dec_valid   (s_dec_valid),
    .s_dec_data    (s_dec_data),
    .s_dec_credit  (s_dec_credit),
    .snoop_ready   (snoop_ready),
    .snoop_push    (snoop_push),
    .snoop_data    (snoop_data),
    .n_snp_valid   (n_snp_valid),
    .n_snp_data    (n_snp_data),
    .n_snp_credit  (n_snp_credit),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .grant_accept  (grant_accept),
    .n_gnt_valid   (n_gnt_valid),
    .n_gnt_data    (n_gnt_data),
    .n_gnt_credit  (n_gnt_credit)
  );

endmodule
