// =============================================================================
// sf_monitor.sv : core pin monitor, credits and reference model calls
// =============================================================================

module sf_monitor
  import sf_pkg::*;
  import sf_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_lreq_valid,
  input  logic [95:0] s_lreq_data,
  input  logic        s_lreq_credit,
  input  logic        s_bcmp_valid,
  input  logic [15:0] s_bcmp_data,
  input  logic        s_bcmp_credit,
  input  logic        s_dec_valid,
  input  logic [15:0] s_dec_data,
  input  logic        s_dec_credit,

  input  logic        n_rreq_valid,
  input  logic [95:0] n_rreq_data,
  input  logic        n_rreq_credit,
  input  logic        n_prsp_valid,
  input  logic [95:0] n_prsp_data,
  input  logic        n_prsp_credit,
  input  logic        n_snp_valid,
  input  logic [63:0] n_snp_data,
  input  logic        n_snp_credit,
  input  logic        n_gnt_valid,
  input  logic [15:0] n_gnt_data,
  input  logic        n_gnt_credit
);

  localparam int INPUT_DEPTH = 6;

  // Credits the block holds for its outputs
  int dec_credit   = 0;
  int snp_credit   = 0;
  int gnt_credit   = 0;
  int reset_cycles = 0;

  function automatic void take_input(int channel, string name);
    if (credit_count[channel] == 0)
      fail($sformatf("testbench sent on %s without a credit", name));
    else
      credit_count[channel]--;
  endfunction

  function automatic void count_pulse(int channel, string name);
    credit_count[channel]++;
    credit_pulses[channel]++;
    credit_last[channel] = cycle;
    if (credit_first[channel] == NEVER) begin
      credit_first[channel] = cycle;
      if (cycle - core_release <= CREDIT_WAIT)
        fail($sformatf("first %s credit %0d cycles after the core reset", name, cycle - core_release));
    end
    if (credit_count[channel] > INPUT_DEPTH)
      fail($sformatf("%s credits exceed the depth of %0d", name, INPUT_DEPTH));
  endfunction

  always @(posedge clk) begin
    int tag;
    int remote_tag;

    if (!rst_n) begin
      if (reset_cycles == 0)
        sf_ref_model::reset_model();
      reset_cycles++;
      if (judge && reset_cycles > 6 &&
          (s_dec_valid || n_snp_valid || n_gnt_valid ||
           s_lreq_credit || s_bcmp_credit || n_rreq_credit || n_prsp_credit))
        fail("core output active during the core reset");
      dec_credit = 0;
      snp_credit = 0;
      gnt_credit = 0;
      for (int c = 0; c < 4; c++) begin
        credit_count[c]  = 0;
        credit_pulses[c] = 0;
        credit_first[c]  = NEVER;
        credit_last[c]   = NEVER;
      end
      outstanding_local  = 0;
      outstanding_remote = 0;
      outstanding_bypass = 0;
    end else begin
      reset_cycles = 0;
      if (judge) begin

        // Outputs, against credits returned before this edge
        if (s_dec_valid) begin
          if (dec_credit == 0)
            fail("decision sent without a credit");
          else
            dec_credit--;
          tag = int'(s_dec_data[15:10]);
          sf_ref_model::on_decision(s_dec_data, cycle);
          dec_done[tag]    = 1'b1;
          dec_verdict[tag] = s_dec_data[0];
          dec_entry[tag]   = int'(s_dec_data[9:4]);
          dec_time[tag]    = cycle;
          decisions_seen++;
          outstanding_local--;
          if (s_dec_data[0])
            outstanding_bypass++;
        end
        if (n_snp_valid) begin
          if (snp_credit == 0)
            fail("region probe sent without a credit");
          else
            snp_credit--;
          sf_ref_model::on_probe(n_snp_data, cycle);
          probe_log.push_back('{n_snp_data[35:0], int'(n_snp_data[38:36]), cycle});
        end
        if (n_gnt_valid) begin
          if (gnt_credit == 0)
            fail("grant sent without a credit");
          else
            gnt_credit--;
          remote_tag = int'(n_gnt_data[11:0]);
          sf_ref_model::on_grant(n_gnt_data, cycle);
          gnt_done[remote_tag]     = 1'b1;
          gnt_recalled[remote_tag] = n_gnt_data[12];
          gnt_time[remote_tag]     = cycle;
          grants_seen++;
          outstanding_remote--;
        end

        // Inputs, against credits pulsed before this edge
        if (s_lreq_valid) begin
          take_input(0, "s_lreq");
          tag = int'(s_lreq_data[53:48]);
          sf_ref_model::on_local(s_lreq_data, cycle);
          dec_done[tag] = 1'b0;
          req_time[tag] = cycle;
          local_transfers++;
          outstanding_local++;
        end
        if (s_bcmp_valid) begin
          take_input(1, "s_bcmp");
          if (s_bcmp_data[8:3] < 6'(TRACKER_DEPTH) &&
              sf_ref_model::trk_busy[s_bcmp_data[2:0]][s_bcmp_data[8:3]])
            outstanding_bypass--;
          cmp_time_by_entry[s_bcmp_data[2:0]][s_bcmp_data[8:3]] = cycle;
          sf_ref_model::on_completion(s_bcmp_data, cycle);
        end
        if (n_rreq_valid) begin
          take_input(2, "n_rreq");
          remote_tag = int'(n_rreq_data[59:48]);
          sf_ref_model::on_remote(n_rreq_data, cycle);
          gnt_done[remote_tag]  = 1'b0;
          rreq_time[remote_tag] = cycle;
          remote_transfers++;
          outstanding_remote++;
        end
        if (n_prsp_valid) begin
          take_input(3, "n_prsp");
          sf_ref_model::on_probe_response(n_prsp_data, cycle);
        end

        // Credit pulses
        if (s_dec_credit)
          dec_credit++;
        if (n_snp_credit)
          snp_credit++;
        if (n_gnt_credit) begin
          gnt_credit++;
          sf_ref_model::on_grant_credit(cycle);
        end
        if (dec_credit > 15 || snp_credit > 15 || gnt_credit > GRANT_BUFFER)
          fail("testbench returned more output credits than the block can count");
        if (s_lreq_credit)
          count_pulse(0, "s_lreq");
        if (s_bcmp_credit)
          count_pulse(1, "s_bcmp");
        if (n_rreq_credit)
          count_pulse(2, "n_rreq");
        if (n_prsp_credit)
          count_pulse(3, "n_prsp");

        sf_ref_model::tick(cycle);
      end
    end
  end

endmodule
