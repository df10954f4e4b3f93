// =============================================================================
// sf_front_end.sv : memory controller front end model, south edge
// =============================================================================

module sf_front_end
  import sf_pkg::*;
  import sf_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        s_lreq_valid,
  output logic [95:0] s_lreq_data,
  input  logic        s_lreq_credit,

  output logic        s_bcmp_valid,
  output logic [15:0] s_bcmp_data,
  input  logic        s_bcmp_credit,

  input  logic        s_dec_valid,
  input  logic [15:0] s_dec_data,
  output logic        s_dec_credit
);

  // Workload traffic keeps tags 48 to 63 free for tests that run beside it
  localparam int WORKLOAD_TAGS = 48;

  typedef struct {
    logic [15:0] word;
    longint      due;
  } scheduled_t;

  int         lreq_credit  = 0;
  int         bcmp_credit  = 0;
  int         dec_announce = 0;
  int         dec_return   = 0;
  int         since_reset  = 0;
  bit         tag_busy [64];
  int         tag_next     = 0;
  scheduled_t scheduled[$];

  initial begin
    s_lreq_valid = 1'b0;
    s_lreq_data  = '0;
    s_bcmp_valid = 1'b0;
    s_bcmp_data  = '0;
    s_dec_credit = 1'b0;
    foreach (tag_busy[t])
      tag_busy[t] = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Workload request
  // ---------------------------------------------------------------------------
  function automatic bit next_workload(output logic [95:0] data, output int tag);
    region_t region;
    bit      found;
    logic [1:0] opcode;
    tag = -1;
    for (int i = 0; i < WORKLOAD_TAGS; i++) begin
      if (!tag_busy[(tag_next + i) % WORKLOAD_TAGS]) begin
        tag = (tag_next + i) % WORKLOAD_TAGS;
        break;
      end
    end
    if (tag < 0)
      return 1'b0;
    tag_next = (tag + 1) % WORKLOAD_TAGS;

    // Keep reads off unrecorded regions that a remote request holds, since
    // the order of its probe against the recall cannot be seen at the pins.
    found = 1'b0;
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      region = pool_region(fe_slice_only);
      found  = !(sf_ref_model::recall_busy(region) && !sf_ref_model::region_recorded(region));
      if (remote_claim.exists(region) && remote_claim[region] + 2 >= cycle &&
          !sf_ref_model::region_recorded(region))
        found = 1'b0;
    end
    if (!found)
      return 1'b0;
    opcode = ($urandom_range(99, 0) < fe_read_pct) ? OP_READ : 2'($urandom_range(3, 1));
    local_claim[region] = cycle;
    data = {40'($urandom) << 8 | 40'($urandom), opcode, 6'(tag), make_address(region)};
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // One cycle
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    logic [95:0] data;
    logic [15:0] word;
    int          tag;
    int          pick;

    if (!rst_n) begin
      s_lreq_valid <= 1'b0;
      s_bcmp_valid <= 1'b0;
      s_dec_credit <= 1'b0;
      lreq_credit  = 0;
      bcmp_credit  = 0;
      dec_return   = 0;
      dec_announce = fe_dec_depth;
      since_reset  = 0;
      scheduled.delete();
      held_completions.delete();
      completion_queue.delete();
      foreach (tag_busy[t])
        tag_busy[t] = 1'b0;
    end else begin
      since_reset++;
      if (s_lreq_credit)
        lreq_credit++;
      if (s_bcmp_credit)
        bcmp_credit++;

      // Decisions
      if (s_dec_valid) begin
        tag_busy[s_dec_data[15:10]] = 1'b0;
        dec_return++;
        if (s_dec_data[0]) begin
          word = {7'($urandom), s_dec_data[9:4], s_dec_data[3:1]};
          if (fe_cmp_hold)
            held_completions.push_back(word);
          else
            scheduled.push_back('{word, cycle + longint'($urandom_range(fe_cmp_max, fe_cmp_min))});
        end
      end

      // Decision credits
      if (since_reset > CREDIT_WAIT && dec_announce > 0) begin
        s_dec_credit <= 1'b1;
        dec_announce--;
      end else if (dec_announce == 0 && !fe_dec_hold && dec_return > 0) begin
        s_dec_credit <= 1'b1;
        dec_return--;
      end else
        s_dec_credit <= 1'b0;

      // Local request
      s_lreq_valid <= 1'b0;
      if (lreq_credit > 0) begin
        if (local_queue.size() > 0) begin
          data = {40'($urandom) << 8 | 40'($urandom), local_queue[0].opcode, local_queue[0].tag,
                  local_queue[0].address};
          tag_busy[local_queue[0].tag] = 1'b1;
          local_claim[local_queue[0].address[47:12]] = cycle;
          void'(local_queue.pop_front());
          s_lreq_valid <= 1'b1;
          s_lreq_data  <= data;
          lreq_credit--;
        end else if (fe_auto && next_workload(data, tag)) begin
          tag_busy[tag] = 1'b1;
          s_lreq_valid <= 1'b1;
          s_lreq_data  <= data;
          lreq_credit--;
        end
      end

      // Completion
      s_bcmp_valid <= 1'b0;
      if (bcmp_credit > 0) begin
        pick = -1;
        if (completion_queue.size() > 0) begin
          s_bcmp_valid <= 1'b1;
          s_bcmp_data  <= completion_queue.pop_front();
          bcmp_credit--;
        end else begin
          foreach (scheduled[i])
            if (scheduled[i].due <= cycle && (pick < 0 || scheduled[i].due < scheduled[pick].due))
              pick = i;
          if (pick >= 0) begin
            s_bcmp_valid <= 1'b1;
            s_bcmp_data  <= scheduled[pick].word;
            scheduled.delete(pick);
            bcmp_credit--;
          end
        end
      end
    end
  end

endmodule
