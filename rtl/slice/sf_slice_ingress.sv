// =============================================================================
// sf_slice_ingress.sv : ingress queues, credit returns and slot arbiter
// =============================================================================

module sf_slice_ingress
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     cfg_install_enable,

  // Channels from the top
  input  logic                     s_lreq_valid,
  input  logic [SL_LREQ_BITS-1:0]  s_lreq_data,
  output logic                     s_lreq_credit,
  input  logic                     s_bcmp_valid,
  input  logic [SL_BCMP_BITS-1:0]  s_bcmp_data,
  output logic                     s_bcmp_credit,
  input  logic                     n_rreq_valid,
  input  logic [SL_RREQ_BITS-1:0]  n_rreq_data,
  output logic                     n_rreq_credit,
  input  logic                     n_prsp_valid,
  input  logic [SL_PRSP_BITS-1:0]  n_prsp_data,
  output logic                     n_prsp_credit,
  input  logic                     n_gnt_release,

  // Slot state of the lookup pipeline
  input  logic                     walk_active,
  input  logic                     write_pending,
  input  logic                     e5_write_op,
  input  logic [SET_BITS-1:0]      e5_set,
  input  logic                     e6_write_op,
  input  logic [SET_BITS-1:0]      e6_set,

  // Decision slots returned by the response unit
  input  logic                     decision_sent,

  // Completion head, processed every cycle
  output logic                     completion_valid,
  output logic [ENTRY_BITS-1:0]    completion_entry,
  input  logic                     completion_error,

  // Probe response head
  output logic [PROBE_BITS-1:0]    probe_query_entry,
  input  logic                     probe_query_open,
  input  logic                     probe_query_cancel,
  input  logic [SLICE_REGION-1:0]  probe_query_region,
  output logic                     probe_release,

  // Op issued into the lookup slot
  output logic                     issue_valid,
  output logic                     issue_read,
  output logic [1:0]               issue_kind,
  output logic [SLICE_REGION-1:0]  issue_region,
  output logic [OP_TAG_BITS-1:0]   issue_tag,

  output logic                     stat_protocol_error
);

  localparam int INITIAL_BITS  = $clog2(INGRESS_DEPTH + 1);
  localparam int RECALL_BITS   = $clog2(RECALL_DEPTH + 1);
  localparam int DECISION_BITS = $clog2(DECISION_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------
  logic                    local_valid;
  logic [SL_LREQ_BITS-1:0] local_head;
  logic                    local_pop;
  logic                    remote_valid;
  logic [SL_RREQ_BITS-1:0] remote_head;
  logic                    remote_pop;
  logic                    completion_head_valid;
  logic [SL_BCMP_BITS-1:0] completion_head;
  logic                    response_valid;
  logic [SL_PRSP_BITS-1:0] response_head;
  logic                    response_pop;

  sf_queue #(
    .WIDTH (SL_LREQ_BITS),
    .DEPTH (INGRESS_DEPTH)
  ) u_local_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (s_lreq_valid),
    .push_data  (s_lreq_data),
    .pop        (local_pop),
    .head_valid (local_valid),
    .head_data  (local_head)
  );

  sf_queue #(
    .WIDTH (SL_RREQ_BITS),
    .DEPTH (INGRESS_DEPTH)
  ) u_remote_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (n_rreq_valid),
    .push_data  (n_rreq_data),
    .pop        (remote_pop),
    .head_valid (remote_valid),
    .head_data  (remote_head)
  );

  sf_queue #(
    .WIDTH (SL_BCMP_BITS),
    .DEPTH (INGRESS_DEPTH)
  ) u_completion_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (s_bcmp_valid),
    .push_data  (s_bcmp_data),
    .pop        (completion_head_valid),
    .head_valid (completion_head_valid),
    .head_data  (completion_head)
  );

  sf_queue #(
    .WIDTH (SL_PRSP_BITS),
    .DEPTH (INGRESS_DEPTH)
  ) u_response_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (n_prsp_valid),
    .push_data  (n_prsp_data),
    .pop        (response_pop),
    .head_valid (response_valid),
    .head_data  (response_head)
  );

  // Head fields
  logic                    local_read;
  logic [REQ_TAG_BITS-1:0] local_tag;
  logic [SLICE_REGION-1:0] local_region;
  logic [REMOTE_TAG_BITS-1:0] remote_tag;
  logic [SLICE_REGION-1:0] remote_region;
  logic                    remote_copy;

  assign local_read    = local_head[SL_LREQ_BITS-1];
  assign local_tag     = local_head[SLICE_REGION +: REQ_TAG_BITS];
  assign local_region  = local_head[SLICE_REGION-1:0];
  assign remote_tag    = remote_head[SLICE_REGION +: REMOTE_TAG_BITS];
  assign remote_region = remote_head[SLICE_REGION-1:0];
  assign remote_copy   = response_head[PROBE_BITS];

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------
  assign completion_valid = completion_head_valid;
  assign completion_entry = completion_head;

  // ---------------------------------------------------------------------------
  // Probe responses
  // ---------------------------------------------------------------------------
  logic response_stale;
  logic response_drop;
  logic install_request;
  logic install_take;

  assign probe_query_entry = response_head[PROBE_BITS-1:0];

  assign response_stale  = response_valid && !probe_query_open;
  assign probe_release   = response_valid && probe_query_open &&
                           (remote_copy || probe_query_cancel || !cfg_install_enable);
  assign install_request = response_valid && probe_query_open &&
                           !remote_copy && !probe_query_cancel && cfg_install_enable;

  // A stale response waits one cycle when a completion error is pulsed in
  // the same cycle, so that every error gets its own status pulse.
  assign response_drop = response_stale && !completion_error;

  assign response_pop = response_drop || probe_release || install_take;

  // ---------------------------------------------------------------------------
  // Set interlock
  // ---------------------------------------------------------------------------
  logic install_held;
  logic remote_held;
  logic local_held;

  assign install_held = (e5_write_op && (probe_query_region[SET_BITS-1:0] == e5_set)) ||
                        (e6_write_op && (probe_query_region[SET_BITS-1:0] == e6_set));
  assign remote_held  = (e5_write_op && (remote_region[SET_BITS-1:0] == e5_set)) ||
                        (e6_write_op && (remote_region[SET_BITS-1:0] == e6_set));
  assign local_held   = (e5_write_op && (local_region[SET_BITS-1:0] == e5_set)) ||
                        (e6_write_op && (local_region[SET_BITS-1:0] == e6_set));

  // ---------------------------------------------------------------------------
  // Slot arbiter
  // ---------------------------------------------------------------------------
  logic [RECALL_BITS-1:0]   recall_reserved;
  logic [DECISION_BITS-1:0] decision_reserved;
  logic                     prefer_remote;
  logic                     slot_open;
  logic                     shared_open;
  logic                     remote_ready;
  logic                     local_ready;
  logic                     remote_take;
  logic                     local_take;

  assign slot_open    = !write_pending && !walk_active;
  assign install_take = slot_open && install_request && !install_held;
  assign shared_open  = slot_open && !install_take;

  assign remote_ready = remote_valid && !remote_held &&
                        (recall_reserved != RECALL_BITS'(RECALL_DEPTH));
  assign local_ready  = local_valid && !(local_read && local_held) &&
                        (decision_reserved != DECISION_BITS'(DECISION_DEPTH));

  assign remote_take = shared_open && remote_ready && (!local_ready || prefer_remote);
  assign local_take  = shared_open && local_ready && (!remote_ready || !prefer_remote);

  assign remote_pop = remote_take;
  assign local_pop  = local_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_remote <= 1'b0;
    end else if (remote_take) begin
      prefer_remote <= 1'b0;
    end else if (local_take) begin
      prefer_remote <= 1'b1;
    end
  end

  // Reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recall_reserved   <= '0;
      decision_reserved <= '0;
    end else begin
      if (remote_take && !n_gnt_release) begin
        recall_reserved <= recall_reserved + 1'b1;
      end else if (!remote_take && n_gnt_release) begin
        recall_reserved <= recall_reserved - 1'b1;
      end

      if (local_take && !decision_sent) begin
        decision_reserved <= decision_reserved + 1'b1;
      end else if (!local_take && decision_sent) begin
        decision_reserved <= decision_reserved - 1'b1;
      end
    end
  end

  // Issued op
  assign issue_valid = install_take || remote_take || local_take;
  assign issue_read  = install_take || remote_take || (local_take && local_read);

  always_comb begin
    if (install_take) begin
      issue_kind   = KIND_INSTALL;
      issue_region = probe_query_region;
      issue_tag    = OP_TAG_BITS'(probe_query_entry);
    end else if (remote_take) begin
      issue_kind   = KIND_REMOTE;
      issue_region = remote_region;
      issue_tag    = remote_tag;
    end else begin
      issue_kind   = local_read ? KIND_LOCAL_READ : KIND_LOCAL_OTHER;
      issue_region = local_region;
      issue_tag    = OP_TAG_BITS'(local_tag);
    end
  end

  // ---------------------------------------------------------------------------
  // Credit returns
  // ---------------------------------------------------------------------------
  logic [INITIAL_BITS-1:0] initial_count;
  logic                    initial_pulse;

  assign initial_pulse = !walk_active && (initial_count != INITIAL_BITS'(INGRESS_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_count <= '0;
    end else if (initial_pulse) begin
      initial_count <= initial_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_lreq_credit <= 1'b0;
      s_bcmp_credit <= 1'b0;
      n_rreq_credit <= 1'b0;
      n_prsp_credit <= 1'b0;
    end else begin
      s_lreq_credit <= local_pop || initial_pulse;
      s_bcmp_credit <= completion_head_valid || initial_pulse;
      n_rreq_credit <= remote_pop || initial_pulse;
      n_prsp_credit <= response_pop || initial_pulse;
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol errors
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_protocol_error <= 1'b0;
    end else begin
      stat_protocol_error <= completion_error || response_drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(n_gnt_release && !remote_take && (recall_reserved == '0)));
      assert (!(decision_sent && !local_take && (decision_reserved == '0)));
      assert (!(initial_pulse && (local_valid || remote_valid || response_valid)));
    end
  end

endmodule
