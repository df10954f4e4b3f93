// =============================================================================
// sf_link_agent.sv : coherent link agent model, north edge
// =============================================================================

module sf_link_agent
  import sf_pkg::*;
  import sf_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        n_rreq_valid,
  output logic [95:0] n_rreq_data,
  input  logic        n_rreq_credit,

  output logic        n_prsp_valid,
  output logic [95:0] n_prsp_data,
  input  logic        n_prsp_credit,

  input  logic        n_snp_valid,
  input  logic [63:0] n_snp_data,
  output logic        n_snp_credit,

  input  logic        n_gnt_valid,
  input  logic [15:0] n_gnt_data,
  output logic        n_gnt_credit
);

  typedef struct {
    logic [95:0] word;
    longint      due;
  } scheduled_t;

  int         rreq_credit   = 0;
  int         prsp_credit   = 0;
  int         snp_announce  = 0;
  int         snp_return    = 0;
  int         gnt_initial   = 0;
  int         gnt_gap_count = 0;
  int         since_reset   = 0;
  longint     gnt_buffer[$];          // due cycle of each grant held, oldest first
  scheduled_t scheduled[$];
  bit         rtag_busy [4096];
  int         rtag_next     = 0;

  initial begin
    n_rreq_valid = 1'b0;
    n_rreq_data  = '0;
    n_prsp_valid = 1'b0;
    n_prsp_data  = '0;
    n_snp_credit = 1'b0;
    n_gnt_credit = 1'b0;
    foreach (rtag_busy[t])
      rtag_busy[t] = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Workload remote request
  // ---------------------------------------------------------------------------
  function automatic bit next_workload(output logic [95:0] data);
    region_t region;
    int      tag;
    tag = -1;
    for (int i = 0; i < 64; i++)
      if (!rtag_busy[(rtag_next + i) % 4096]) begin
        tag = (rtag_next + i) % 4096;
        break;
      end
    if (tag < 0)
      return 1'b0;
    rtag_next = (tag + 1) % 4096;

    region = remote_only_region(fe_slice_only);
    if ($urandom_range(99, 0) < la_local_pct) begin
      region_t candidate;
      candidate = pool_region(fe_slice_only);
      if (!in_eviction_set(candidate) && sf_ref_model::remote_safe(candidate, cycle) &&
          (sf_ref_model::region_recorded(candidate) || !local_claim.exists(candidate) ||
           local_claim[candidate] + sf_ref_model::settle < cycle))
        region = candidate;
    end
    remote_claim[region] = cycle;
    rtag_busy[tag] = 1'b1;
    data = {36'($urandom), 12'(tag), make_address(region)};
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // One cycle
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    logic [95:0] data;
    bit          freeing;
    int          pick;
    bit          copy;

    if (!rst_n) begin
      n_rreq_valid <= 1'b0;
      n_prsp_valid <= 1'b0;
      n_snp_credit <= 1'b0;
      n_gnt_credit <= 1'b0;
      rreq_credit   = 0;
      prsp_credit   = 0;
      snp_announce  = la_snp_depth;
      snp_return    = 0;
      gnt_initial   = GRANT_BUFFER;
      gnt_gap_count = 0;
      since_reset   = 0;
      gnt_buffer.delete();
      scheduled.delete();
      held_probes.delete();
      response_queue.delete();
      grants_held      = 0;
      gnt_initial_sent = 0;
      foreach (rtag_busy[t])
        rtag_busy[t] = 1'b0;
    end else begin
      since_reset++;
      if (n_rreq_credit)
        rreq_credit++;
      if (n_prsp_credit)
        prsp_credit++;
      if (la_snp_hold)
        la_snp_hold_seen = cycle;

      // Region probes
      if (n_snp_valid) begin
        snp_return++;
        if (la_prsp_manual)
          held_probes.push_back('{n_snp_data[35:0], int'(n_snp_data[38:36]), cycle});
        else begin
          copy = $urandom_range(99, 0) < la_copy_pct;
          data = {89'($urandom), copy, n_snp_data[38:36], n_snp_data[2:0]};
          scheduled.push_back('{data, cycle + longint'($urandom_range(la_prsp_max, la_prsp_min))});
        end
      end

      // Grants
      if (n_gnt_valid) begin
        rtag_busy[n_gnt_data[11:0]] = 1'b0;
        grants_held++;
        gnt_buffer.push_back(cycle + longint'($urandom_range(la_gnt_max, la_gnt_min)));
      end

      // Snoop credits
      if (since_reset > CREDIT_WAIT && snp_announce > 0) begin
        n_snp_credit <= 1'b1;
        snp_announce--;
      end else if (snp_announce == 0 && !la_snp_hold && snp_return > 0) begin
        n_snp_credit <= 1'b1;
        snp_return--;
      end else
        n_snp_credit <= 1'b0;

      // Grant credits: the whole buffer first, then one per grant freed in order
      freeing = 1'b0;
      if (gnt_initial > 0) begin
        if (since_reset > la_gnt_wait) begin
          if (gnt_gap_count == 0) begin
            freeing = 1'b1;
            gnt_initial--;
            gnt_initial_sent++;
            gnt_gap_count = la_gnt_gap - 1;
          end else
            gnt_gap_count--;
        end
      end else if (gnt_buffer.size() > 0) begin
        if (la_gnt_hold ? gnt_free_requests > 0 : gnt_buffer[0] <= cycle) begin
          freeing = 1'b1;
          void'(gnt_buffer.pop_front());
          grants_held--;
          if (la_gnt_hold)
            gnt_free_requests--;
        end
      end
      n_gnt_credit <= freeing;

      // Probe responses, never ahead of a grant freed earlier
      n_prsp_valid <= 1'b0;
      if (prsp_credit > 0) begin
        if (response_queue.size() > 0) begin
          n_prsp_valid <= 1'b1;
          n_prsp_data  <= response_queue.pop_front();
          prsp_credit--;
        end else begin
          pick = -1;
          foreach (scheduled[i])
            if (scheduled[i].due <= cycle && pick < 0)
              pick = i;
          if (pick >= 0) begin
            n_prsp_valid <= 1'b1;
            n_prsp_data  <= scheduled[pick].word;
            scheduled.delete(pick);
            prsp_credit--;
          end
        end
      end

      // Remote request
      n_rreq_valid <= 1'b0;
      if (rreq_credit > 0) begin
        if (remote_queue.size() > 0) begin
          n_rreq_valid <= 1'b1;
          n_rreq_data  <= {36'($urandom), remote_queue[0].remote_tag, remote_queue[0].address};
          rtag_busy[remote_queue[0].remote_tag] = 1'b1;
          remote_claim[remote_queue[0].address[47:12]] = cycle;
          void'(remote_queue.pop_front());
          rreq_credit--;
        end else if (la_auto && next_workload(data)) begin
          n_rreq_valid <= 1'b1;
          n_rreq_data  <= data;
          rreq_credit--;
        end
      end
    end
  end

endmodule
