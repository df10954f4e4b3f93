// =============================================================================
// sf_tb.sv : self-checking top testbench of sf_top
// =============================================================================

module sf_tb;

  import sf_pkg::*;
  import sf_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SPEC_LATENCY  = 8;      // interface specification, latency
  localparam int LATENCY_LIMIT = 10;
  localparam int INPUT_DEPTH   = 6;
  localparam int RECORD_WINDOW = 12;     // a read this far behind a response sees it

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        w_ring_clk   = 1'b0;
  logic        w_ring_rst_n = 1'b0;

  logic        s_lreq_valid;
  logic [95:0] s_lreq_data;
  logic        s_lreq_credit;
  logic        s_bcmp_valid;
  logic [15:0] s_bcmp_data;
  logic        s_bcmp_credit;
  logic        s_dec_valid;
  logic [15:0] s_dec_data;
  logic        s_dec_credit;

  logic        n_rreq_valid;
  logic [95:0] n_rreq_data;
  logic        n_rreq_credit;
  logic        n_prsp_valid;
  logic [95:0] n_prsp_data;
  logic        n_prsp_credit;
  logic        n_snp_valid;
  logic [63:0] n_snp_data;
  logic        n_snp_credit;
  logic        n_gnt_valid;
  logic [15:0] n_gnt_data;
  logic        n_gnt_credit;

  logic        w_ring_in_valid;
  logic [15:0] w_ring_in_data;
  logic        w_ring_in_credit;
  logic        w_ring_out_valid;
  logic [15:0] w_ring_out_data;
  logic        w_ring_out_credit;

  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Design and agents
  // ---------------------------------------------------------------------------
  sf_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_lreq_valid      (s_lreq_valid),
    .s_lreq_data       (s_lreq_data),
    .s_lreq_credit     (s_lreq_credit),
    .s_bcmp_valid      (s_bcmp_valid),
    .s_bcmp_data       (s_bcmp_data),
    .s_bcmp_credit     (s_bcmp_credit),
    .s_dec_valid       (s_dec_valid),
    .s_dec_data        (s_dec_data),
    .s_dec_credit      (s_dec_credit),
    .n_rreq_valid      (n_rreq_valid),
    .n_rreq_data       (n_rreq_data),
    .n_rreq_credit     (n_rreq_credit),
    .n_prsp_valid      (n_prsp_valid),
    .n_prsp_data       (n_prsp_data),
    .n_prsp_credit     (n_prsp_credit),
    .n_snp_valid       (n_snp_valid),
    .n_snp_data        (n_snp_data),
    .n_snp_credit      (n_snp_credit),
    .n_gnt_valid       (n_gnt_valid),
    .n_gnt_data        (n_gnt_data),
    .n_gnt_credit      (n_gnt_credit),
    .w_ring_clk        (w_ring_clk),
    .w_ring_rst_n      (w_ring_rst_n),
    .w_ring_in_valid   (w_ring_in_valid),
    .w_ring_in_data    (w_ring_in_data),
    .w_ring_in_credit  (w_ring_in_credit),
    .w_ring_out_valid  (w_ring_out_valid),
    .w_ring_out_data   (w_ring_out_data),
    .w_ring_out_credit (w_ring_out_credit),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  sf_front_end u_front_end (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_lreq_valid  (s_lreq_valid),
    .s_lreq_data   (s_lreq_data),
    .s_lreq_credit (s_lreq_credit),
    .s_bcmp_valid  (s_bcmp_valid),
    .s_bcmp_data   (s_bcmp_data),
    .s_bcmp_credit (s_bcmp_credit),
    .s_dec_valid   (s_dec_valid),
    .s_dec_data    (s_dec_data),
    .s_dec_credit  (s_dec_credit)
  );

  sf_link_agent u_link_agent (
    .clk           (clk),
    .rst_n         (rst_n),
    .n_rreq_valid  (n_rreq_valid),
    .n_rreq_data   (n_rreq_data),
    .n_rreq_credit (n_rreq_credit),
    .n_prsp_valid  (n_prsp_valid),
    .n_prsp_data   (n_prsp_data),
    .n_prsp_credit (n_prsp_credit),
    .n_snp_valid   (n_snp_valid),
    .n_snp_data    (n_snp_data),
    .n_snp_credit  (n_snp_credit),
    .n_gnt_valid   (n_gnt_valid),
    .n_gnt_data    (n_gnt_data),
    .n_gnt_credit  (n_gnt_credit)
  );

  sf_ring_master u_ring_master (
    .w_ring_clk        (w_ring_clk),
    .w_ring_rst_n      (w_ring_rst_n),
    .w_ring_in_valid   (w_ring_in_valid),
    .w_ring_in_data    (w_ring_in_data),
    .w_ring_in_credit  (w_ring_in_credit),
    .w_ring_out_valid  (w_ring_out_valid),
    .w_ring_out_data   (w_ring_out_data),
    .w_ring_out_credit (w_ring_out_credit)
  );

  sf_monitor u_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_lreq_valid  (s_lreq_valid),
    .s_lreq_data   (s_lreq_data),
    .s_lreq_credit (s_lreq_credit),
    .s_bcmp_valid  (s_bcmp_valid),
    .s_bcmp_data   (s_bcmp_data),
    .s_bcmp_credit (s_bcmp_credit),
    .s_dec_valid   (s_dec_valid),
    .s_dec_data    (s_dec_data),
    .s_dec_credit  (s_dec_credit),
    .n_rreq_valid  (n_rreq_valid),
    .n_rreq_data   (n_rreq_data),
    .n_rreq_credit (n_rreq_credit),
    .n_prsp_valid  (n_prsp_valid),
    .n_prsp_data   (n_prsp_data),
    .n_prsp_credit (n_prsp_credit),
    .n_snp_valid   (n_snp_valid),
    .n_snp_data    (n_snp_data),
    .n_snp_credit  (n_snp_credit),
    .n_gnt_valid   (n_gnt_valid),
    .n_gnt_data    (n_gnt_data),
    .n_gnt_credit  (n_gnt_credit)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The ring clock starts at a fraction of a nanosecond that no core period
  // divides, so the two clocks drift against each other.
  // Register state is arbitrary until the first reset has passed through
  // the reset registers, and a gate-level run starts from random state, so
  // the design's assertions are off until the core reset is released.
  initial $assertoff;

  initial begin : core_clock
    real high;
    real low;
    real period;
    period = 1.111;
    void'($value$plusargs("period_ns=%f", period));
    high = $rtoi(period * 500.0) / 1000.0;
    low  = period - high;
    #0.3;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  initial begin : ring_clock
    #3.217;
    forever begin
      w_ring_clk = 1'b1;
      #5.0;
      w_ring_clk = 1'b0;
      #5.0;
    end
  end

  always @(negedge clk)
    cycle++;

  always @(negedge w_ring_clk)
    ring_cycle++;

  // ---------------------------------------------------------------------------
  // Watchdog and end of run
  // ---------------------------------------------------------------------------
  longint watchdog_cycles = 60000;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("testbench found %0d mismatches", errors);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (errors > 25)
      finish_run();
  end

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------
  longint pushed_at  [64];
  longint rpushed_at [4096];
  int     next_fresh = 100;

  typedef struct {
    int     slice;
    int     entry;
    bit     copy;
    longint time_seen;
  } response_t;
  response_t responses[$];

  always @(posedge clk)
    if (judge && rst_n && n_prsp_valid)
      responses.push_back('{int'(n_prsp_data[2:0]), int'(n_prsp_data[5:3]), n_prsp_data[6], cycle});

  int bypass_by_slice [NUM_SLICES];

  always @(posedge clk)
    if (judge && rst_n && s_dec_valid && s_dec_data[0])
      bypass_by_slice[s_dec_data[3:1]]++;

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Tests act between edges so that every agent sees them at the next one
  task automatic sync();
    @(negedge clk);
  endtask

  function automatic region_t fresh_region(int slice, int set = -1);
    next_fresh++;
    return make_region(slice, (set >= 0) ? set : 220 + next_fresh % 30, next_fresh);
  endfunction

  task automatic send_local(int tag, region_t region, logic [1:0] opcode = OP_READ);
    local_t item;
    item.address = make_address(region);
    item.opcode  = opcode;
    item.tag     = 6'(tag);
    pushed_at[tag] = cycle;
    local_queue.push_back(item);
  endtask

  task automatic send_remote(int remote_tag, region_t region);
    remote_t item;
    item.address    = make_address(region);
    item.remote_tag = 12'(remote_tag);
    rpushed_at[remote_tag] = cycle;
    remote_queue.push_back(item);
  endtask

  task automatic send_completion(int slice, int entry);
    completion_queue.push_back({7'($urandom), 6'(entry), 3'(slice)});
  endtask

  task automatic send_response(int slice, int entry, bit copy);
    response_queue.push_back({89'($urandom), copy, 3'(entry), 3'(slice)});
  endtask

  function automatic bit decided(int tag);
    return dec_done[tag] && req_time[tag] >= pushed_at[tag];
  endfunction

  function automatic bit granted(int remote_tag);
    return gnt_done[remote_tag] && rreq_time[remote_tag] >= rpushed_at[remote_tag];
  endfunction

  task automatic wait_decision(int tag, output bit verdict, input int limit = 600);
    longint start;
    start = cycle;
    while (!decided(tag) && cycle - start < limit)
      @(posedge clk);
    if (!decided(tag))
      fail($sformatf("no decision for tag %0d within %0d cycles", tag, limit));
    verdict = dec_verdict[tag];
  endtask

  task automatic wait_decided(int tag, int limit = 600);
    bit ignored;
    wait_decision(tag, ignored, limit);
  endtask

  task automatic wait_granted(int remote_tag, int limit = 600);
    bit ignored;
    wait_grant(remote_tag, ignored, limit);
  endtask

  function automatic string verdict_name(bit verdict);
    return verdict ? "BYPASS" : "SNOOP";
  endfunction

  task automatic expect_decision(int tag, bit verdict, string what);
    bit seen;
    wait_decision(tag, seen);
    if (decided(tag) && seen != verdict)
      fail($sformatf("%s: tag %0d got %s, expected %s", what, tag, verdict_name(seen),
                     verdict_name(verdict)));
  endtask

  task automatic wait_grant(int remote_tag, output bit recalled, input int limit = 600);
    longint start;
    start = cycle;
    while (!granted(remote_tag) && cycle - start < limit)
      @(posedge clk);
    if (!granted(remote_tag))
      fail($sformatf("no grant for remote tag %0d within %0d cycles", remote_tag, limit));
    recalled = gnt_recalled[remote_tag];
  endtask

  task automatic expect_grant(int remote_tag, bit recalled, string what);
    bit seen;
    wait_grant(remote_tag, seen);
    if (granted(remote_tag) && seen != recalled)
      fail($sformatf("%s: grant for remote tag %0d has recalled %0d, expected %0d", what,
                     remote_tag, seen, recalled));
  endtask

  function automatic int probes_for(region_t region, longint since);
    int count;
    count = 0;
    foreach (probe_log[i])
      if (probe_log[i].region == region && probe_log[i].time_seen >= since)
        count++;
    return count;
  endfunction

  task automatic wait_probe(region_t region, longint since, int limit = 300);
    longint start;
    start = cycle;
    while (probes_for(region, since) == 0 && cycle - start < limit)
      @(posedge clk);
    if (probes_for(region, since) == 0)
      fail($sformatf("no region probe for region %h within %0d cycles", region, limit));
  endtask

  task automatic wait_recorded(region_t region, int limit = 400);
    longint start;
    start = cycle;
    while (!sf_ref_model::region_recorded(region) && cycle - start < limit)
      @(posedge clk);
    if (!sf_ref_model::region_recorded(region))
      fail($sformatf("region %h was not recorded within %0d cycles", region, limit));
    cycles(2 * sf_ref_model::settle);
  endtask

  // Read a region until the link agent's answer has recorded it
  task automatic install(region_t region, int tag);
    longint start;
    start = cycle;
    sync();
    send_local(tag, region);
    expect_decision(tag, 1'b0, "read of an unrecorded region");
    wait_probe(region, start);
    wait_recorded(region);
  endtask

  // ---------------------------------------------------------------------------
  // Bulk reads and installs
  // ---------------------------------------------------------------------------
  // Reads leave one per cycle on tags 0 to 63, in chunks of 64, so no other
  // request of the test may be waiting for its decision.
  task automatic read_all(region_t list[$], output bit verdicts[$], output int entries[$]);
    int count;
    verdicts.delete();
    entries.delete();
    for (int first = 0; first < list.size(); first += 64) begin
      count = (list.size() - first < 64) ? list.size() - first : 64;
      for (int i = 0; i < count; i++) begin
        sync();
        send_local(i, list[first + i]);
      end
      for (int i = 0; i < count; i++) begin
        wait_decided(i, 2000);
        verdicts.push_back(dec_verdict[i]);
        entries.push_back(dec_entry[i]);
      end
    end
  endtask

  task automatic expect_all(region_t list[$], bit verdict, string what);
    bit verdicts[$];
    int entries[$];
    read_all(list, verdicts, entries);
    foreach (list[i])
      if (verdicts[i] != verdict)
        fail($sformatf("%s: region %h got %s", what, list[i], verdict_name(verdicts[i])));
  endtask

  // A read that found no free probe entry or snoop credit sent no probe, so
  // every region still unrecorded is read again on the next pass.
  task automatic install_all(region_t list[$], int passes = 40);
    region_t missing[$];
    bit      verdicts[$];
    int      entries[$];
    int      pending;
    for (int pass = 0; pass < passes; pass++) begin
      missing.delete();
      pending = 0;
      foreach (list[i])
        if (!sf_ref_model::region_recorded(list[i])) begin
          pending++;
          if (!sf_ref_model::install_busy(list[i]))
            missing.push_back(list[i]);
        end
      if (pending == 0)
        break;
      read_all(missing, verdicts, entries);
      cycles(sf_ref_model::settle + 24);
    end
    pending = 0;
    foreach (list[i])
      pending += !sf_ref_model::region_recorded(list[i]);
    if (pending > 0)
      fail($sformatf("%0d of %0d regions not recorded after %0d passes", pending, list.size(), passes));
    cycles(2 * sf_ref_model::settle);
  endtask

  // Reads every region until a probe for it is held by the link agent
  task automatic open_probes(region_t list[$], longint since, int passes = 20);
    region_t missing[$];
    bit      verdicts[$];
    int      entries[$];
    for (int pass = 0; pass < passes; pass++) begin
      missing.delete();
      foreach (list[i])
        if (probes_for(list[i], since) == 0)
          missing.push_back(list[i]);
      if (missing.size() == 0)
        break;
      read_all(missing, verdicts, entries);
      cycles(30);
    end
    foreach (list[i])
      if (probes_for(list[i], since) != 1)
        fail($sformatf("region %h has %0d region probes, expected one", list[i],
                       probes_for(list[i], since)));
  endtask

  task automatic release_completions();
    while (held_completions.size() > 0)
      completion_queue.push_back(held_completions.pop_front());
  endtask

  task automatic quiesce(int limit = 4000);
    longint start;
    start = cycle;
    while (cycle - start < limit &&
           !(outstanding_local == 0 && outstanding_remote == 0 && outstanding_bypass == 0 &&
             local_queue.size() == 0 && remote_queue.size() == 0 && completion_queue.size() == 0 &&
             response_queue.size() == 0 && grants_held == 0 && sf_ref_model::quiet()))
      @(posedge clk);
    if (cycle - start >= limit)
      fail($sformatf("traffic did not drain: %0d local, %0d remote, %0d bypass outstanding, %0d grants held",
                     outstanding_local, outstanding_remote, outstanding_bypass, grants_held));
    cycles(2 * sf_ref_model::settle);
  endtask

  task automatic check_input_credits(string when);
    string names[4];
    names = '{"s_lreq", "s_bcmp", "n_rreq", "n_prsp"};
    for (int c = 0; c < 4; c++)
      if (credit_count[c] != INPUT_DEPTH)
        fail($sformatf("%s: %s credit counter at %0d, depth is %0d", when, names[c],
                       credit_count[c], INPUT_DEPTH));
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  task automatic ring_send(logic [1:0] kind, logic [7:0] number, logic [31:0] value, int hops);
    ring_tx.push_back({4'(hops), kind, 2'b00, number});
    ring_tx.push_back(value[15:0]);
    ring_tx.push_back(value[31:16]);
  endtask

  task automatic ring_wait(output packet_t packet, output bit got, input int limit = 300);
    int waited;
    waited = 0;
    while (ring_rx.size() == 0 && waited < limit) begin
      @(posedge w_ring_clk);
      waited++;
    end
    got = ring_rx.size() > 0;
    if (got)
      packet = ring_rx.pop_front();
  endtask

  task automatic ring_access(logic [1:0] kind, logic [7:0] number, logic [31:0] value,
                             output logic [1:0] answer, output logic [31:0] data);
    packet_t packet;
    bit      got;
    ring_send(kind, number, value, 0);
    ring_wait(packet, got);
    answer = 2'b00;
    data   = '0;
    if (!got) begin
      fail($sformatf("no ring response to register %h", number));
      return;
    end
    answer = packet.header[11:10];
    data   = packet.data;
    if (packet.header[7:0] != number || packet.header[15:12] != 4'hf || packet.header[9:8] != 2'b00 ||
        !(answer == RING_RESP_OK || answer == RING_RESP_BUSY))
      fail($sformatf("ring response header %h to register %h", packet.header, number));
    if (answer == RING_RESP_BUSY && data != '0)
      fail($sformatf("busy ring response carries data %h", data));
  endtask

  task automatic ring_read(logic [7:0] number, output logic [31:0] data, output logic [1:0] answer);
    ring_access(RING_READ, number, $urandom, answer, data);
  endtask

  task automatic check_register(logic [7:0] number, string what);
    logic [31:0] data;
    logic [1:0]  answer;
    longint      low;
    longint      high;
    ring_read(number, data, answer);
    sf_ref_model::counter_range(number, low, high);
    if (answer != RING_RESP_OK)
      fail($sformatf("%s: register %h answered busy", what, number));
    else if (longint'(data) < low || longint'(data) > high)
      fail($sformatf("%s: register %h reads %0d, model expects %0d to %0d", what, number, data,
                     low, high));
  endtask

  task automatic check_counters(string what);
    check_register(REG_CONTROL, what);
    for (int number = REG_BYPASS_COUNT; number <= REG_PARITY_COUNT; number++)
      check_register(8'(number), what);
  endtask

  task automatic set_control(logic [1:0] value);
    logic [31:0] data;
    logic [1:0]  answer;
    sf_ref_model::control_start(value, cycle);
    ring_access(RING_WRITE, REG_CONTROL, {30'($urandom) & 30'h0, value}, answer, data);
    sf_ref_model::control_done(cycle);
    if (answer != RING_RESP_OK || data != {30'h0, value})
      fail($sformatf("CONTROL write of %0d answered %0d with %h", value, answer, data));
  endtask

  // ---------------------------------------------------------------------------
  // Reset and start
  // ---------------------------------------------------------------------------
  task automatic wait_input_credits(string when);
    while (!(credit_count[0] == INPUT_DEPTH && credit_count[1] == INPUT_DEPTH &&
             credit_count[2] == INPUT_DEPTH && credit_count[3] == INPUT_DEPTH) &&
           cycle - core_release <= 320)
      @(posedge clk);
    check_input_credits(when);
  endtask

  task automatic wait_ring_credits(string when);
    int waited;
    waited = 0;
    while (ring_in_credit < RING_IN_DEPTH && waited < 64) begin
      @(posedge w_ring_clk);
      waited++;
    end
    if (ring_in_credit != RING_IN_DEPTH)
      fail($sformatf("%s: ring input credits at %0d, depth is %0d", when, ring_in_credit, RING_IN_DEPTH));
  endtask

  task automatic start_up();
    rst_n        = 1'b0;
    w_ring_rst_n = 1'b0;
    repeat (6) @(posedge w_ring_clk);
    judge      = 1'b1;
    ring_judge = 1'b1;
    #(0.37);
    w_ring_rst_n = 1'b1;
    @(posedge w_ring_clk);
    @(posedge clk);
    #(0.41);
    rst_n = 1'b1;
    @(posedge clk);
    core_release = cycle;
    $asserton;
    wait_input_credits("after the first reset");
    wait_ring_credits("after the first reset");
    cycles(4);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    #(0.29);
    rst_n = 1'b0;
    cycles(length);
    #(0.53);
    rst_n = 1'b1;
    @(posedge clk);
    core_release = cycle;
  endtask

  // ===========================================================================
  // Unloaded latency
  // ===========================================================================
  task automatic test_latency();
    int      snoop_latency  [NUM_SLICES];
    int      bypass_latency [NUM_SLICES];
    int      grant_latency  [NUM_SLICES];
    int      worst;
    region_t region;
    region_t other;

    watchdog_cycles = 20000;
    start_up();
    worst = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      region = fresh_region(s);
      install(region, s);
      snoop_latency[s] = int'(dec_time[s] - req_time[s]);
      sync();
      send_local(s, region);
      expect_decision(s, 1'b1, "read of a recorded region");
      bypass_latency[s] = int'(dec_time[s] - req_time[s]);
      cycles(20);
      other = fresh_region(s);
      sync();
      send_remote(2048 + s, other);
      expect_grant(2048 + s, 1'b0, "remote request to an unrecorded region");
      grant_latency[s] = int'(gnt_time[2048 + s] - rreq_time[2048 + s]);
      quiesce();
      $display("LATENCY slice %0d decision_snoop %0d decision_bypass %0d grant %0d", s,
               snoop_latency[s], bypass_latency[s], grant_latency[s]);
      worst = (snoop_latency[s] > worst) ? snoop_latency[s] : worst;
      worst = (bypass_latency[s] > worst) ? bypass_latency[s] : worst;
      if (snoop_latency[s] != SPEC_LATENCY || bypass_latency[s] != SPEC_LATENCY)
        fail($sformatf("slice %0d decision latency %0d and %0d, specified %0d", s,
                       snoop_latency[s], bypass_latency[s], SPEC_LATENCY));
      if (grant_latency[s] != SPEC_LATENCY)
        fail($sformatf("slice %0d grant latency %0d, specified %0d", s, grant_latency[s],
                       SPEC_LATENCY));
    end
    $display("FIGURE decision_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("worst decision latency %0d exceeds %0d cycles", worst, LATENCY_LIMIT));
    check_counters("after the latency run");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Sustained workload
  // ===========================================================================
  task automatic measure(int warmup, int window, output real local_rate, output real remote_rate);
    longint local_start;
    longint remote_start;
    cycles(warmup);
    local_start  = local_transfers;
    remote_start = remote_transfers;
    cycles(window);
    local_rate  = real'(local_transfers - local_start) / real'(window);
    remote_rate = real'(remote_transfers - remote_start) / real'(window);
  endtask

  task automatic test_workload();
    real         local_rate;
    real         remote_rate;

    watchdog_cycles = 20000;
    start_up();
    fe_cmp_min  = 4;
    fe_cmp_max  = 40;
    la_copy_pct = 15;
    la_gnt_min  = 1;
    la_gnt_max  = 3;
    sync();
    fe_auto = 1'b1;
    la_auto = 1'b1;
    measure(800, 2500, local_rate, remote_rate);
    sync();
    fe_auto = 1'b0;
    la_auto = 1'b0;
    quiesce();
    $display("ACTIVITY bypass %0d snoop %0d probe %0d install %0d recall %0d grants %0d",
             sf_ref_model::count_bypass, sf_ref_model::count_snoop, sf_ref_model::count_probe,
             sf_ref_model::count_install_min, sf_ref_model::count_recall, grants_seen);
    $display("CHECKED verdicts predicted %0d, probes predicted %0d",
             sf_ref_model::predicted_verdicts, sf_ref_model::predicted_probes);
    $display("FIGURE local_requests_per_cycle %0.3f", local_rate);
    $display("FIGURE remote_requests_per_cycle %0.3f", remote_rate);
    if (sf_ref_model::count_bypass == 0 || sf_ref_model::count_install_min == 0 ||
        sf_ref_model::count_recall == 0 || sf_ref_model::count_probe == 0)
      fail("workload produced no BYPASS, install, probe or recall");
    check_counters("after the workload");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Same-slice streams
  // ===========================================================================
  task automatic test_same_slice();
    real local_rate;
    real remote_rate;

    watchdog_cycles = 20000;
    sf_ref_model::settle = 200;
    start_up();
    fe_slice_only = 3;
    la_copy_pct   = 15;
    sync();
    fe_auto = 1'b1;
    la_auto = 1'b1;
    measure(500, 2000, local_rate, remote_rate);
    sync();
    fe_auto = 1'b0;
    la_auto = 1'b0;
    quiesce();
    $display("RATE same_slice local %0.3f remote %0.3f", local_rate, remote_rate);
    $display("FIGURE same_slice_local_requests_per_cycle %0.3f", local_rate);
    if (local_rate < 0.05 || remote_rate < 0.05)
      fail("a stream into one slice stalled");
    check_counters("after the same-slice streams");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Races on one region
  // ===========================================================================
  // Install one slot ahead of a remote request, and other offsets
  task automatic race_install_remote();
    region_t region;
    int      entry;
    int      remote_tag;
    bit      recalled;
    int      offsets[6];
    offsets = '{-2, -1, 0, 1, 2, 4};
    foreach (offsets[k]) begin
      region     = fresh_region(1);
      remote_tag = 2100 + k;
      la_prsp_manual = 1'b1;
      sync();
      send_local(1, region);
      expect_decision(1, 1'b0, "read before the install race");
      while (held_probes.size() == 0)
        @(posedge clk);
      entry = held_probes[0].entry;
      if (held_probes[0].region != region)
        fail("install race probed another region");
      void'(held_probes.pop_front());
      cycles(10);
      sync();
      if (offsets[k] >= 0) begin
        send_response(1, entry, 1'b0);
        repeat (offsets[k]) sync();
        send_remote(remote_tag, region);
      end else begin
        send_remote(remote_tag, region);
        repeat (-offsets[k]) sync();
        send_response(1, entry, 1'b0);
      end
      la_prsp_manual = 1'b0;
      wait_grant(remote_tag, recalled);
      info($sformatf("install race, remote %0d cycles after the response: recalled %0d",
                     offsets[k], recalled));
      quiesce();

      // Whatever the order, the region is no longer recorded
      sync();
      send_local(2, region);
      expect_decision(2, 1'b0, "read after the install race");
      quiesce();
    end
  endtask

  // Local read and remote request to one recorded region, back to back
  task automatic race_read_remote();
    region_t region;
    int      remote_tag;
    bit      verdict;
    bit      recalled;
    int      offsets[5];
    offsets = '{-2, -1, 0, 1, 2};
    foreach (offsets[k]) begin
      region     = fresh_region(2);
      remote_tag = 2200 + k;
      install(region, 3);
      fe_cmp_hold = 1'b1;
      sync();
      if (offsets[k] >= 0) begin
        send_local(4, region);
        repeat (offsets[k]) sync();
        send_remote(remote_tag, region);
      end else begin
        send_remote(remote_tag, region);
        repeat (-offsets[k]) sync();
        send_local(4, region);
      end
      wait_decision(4, verdict);
      if (verdict) begin
        cycles(60);
        if (granted(remote_tag))
          fail("grant left while the bypassed read was still in flight");
        sync();
        release_completions();
        fe_cmp_hold = 1'b0;
        wait_grant(remote_tag, recalled);
        if (!recalled)
          fail("grant after a bypassed read has recalled 0");
      end else begin
        fe_cmp_hold = 1'b0;
        expect_grant(remote_tag, 1'b1, "remote request to a recorded region");
      end
      info($sformatf("read and remote request, remote %0d cycles after: %s", offsets[k],
                     verdict_name(verdict)));
      quiesce();
    end
  endtask

  // Completion near the remote request's lookup
  task automatic race_completion_lookup();
    region_t     region;
    int          remote_tag;
    bit          recalled;
    logic [15:0] word;
    for (int offset = 0; offset <= 9; offset++) begin
      region     = fresh_region(3);
      remote_tag = 2300 + offset;
      install(region, 5);
      fe_cmp_hold = 1'b1;
      sync();
      send_local(5, region);
      expect_decision(5, 1'b1, "read of a recorded region");
      while (held_completions.size() == 0)
        @(posedge clk);
      word = held_completions.pop_front();
      fe_cmp_hold = 1'b0;
      cycles(4);
      sync();
      send_remote(remote_tag, region);
      repeat (offset) sync();
      completion_queue.push_back(word);
      wait_grant(remote_tag, recalled, 200);
      if (!recalled)
        fail("grant to a recorded region with a bypassed read has recalled 0");
      info($sformatf("completion %0d cycles after the remote request: grant %0d cycles after the completion",
                     offset, gnt_time[remote_tag] - cmp_time_by_entry[3][word[8:3]]));
      quiesce();
    end
  endtask

  // A stream of reads to a new region through its install
  task automatic race_read_stream();
    region_t region;
    longint  start;
    longint  answered;
    int      bypasses;
    region = fresh_region(4);
    la_prsp_min = 6;
    la_prsp_max = 6;
    start = cycle;
    for (int i = 0; i < 40; i++) begin
      sync();
      send_local(10 + i, region);
    end
    for (int i = 0; i < 40; i++)
      wait_decided(10 + i);
    if (probes_for(region, start) != 1)
      fail($sformatf("%0d region probes for one region under a read stream", probes_for(region, start)));
    answered = -1;
    foreach (responses[i])
      if (responses[i].time_seen >= start && responses[i].slice == 4)
        answered = responses[i].time_seen;
    bypasses = 0;
    for (int i = 0; i < 40; i++) begin
      if (req_time[10 + i] + RECORD_WINDOW <= answered && dec_verdict[10 + i])
        fail($sformatf("tag %0d got BYPASS %0d cycles before the probe was answered", 10 + i,
                       answered - req_time[10 + i]));
      if (answered >= 0 && req_time[10 + i] >= answered + RECORD_WINDOW && !dec_verdict[10 + i])
        fail($sformatf("tag %0d got SNOOP %0d cycles after the region was answered", 10 + i,
                       req_time[10 + i] - answered));
      bypasses += dec_verdict[10 + i];
    end
    info($sformatf("read stream through an install: %0d of 40 bypassed", bypasses));
    la_prsp_min = 4;
    la_prsp_max = 20;
    quiesce();

    // A second copy of the region would still hit after the recall
    sync();
    send_remote(2400, region);
    expect_grant(2400, 1'b1, "remote request to the streamed region");
    quiesce();
    sync();
    la_copy_pct = 100;
    send_local(3, region);
    expect_decision(3, 1'b0, "read after the streamed region was recalled");
    quiesce();
    la_copy_pct = 0;
  endtask

  // An install next to a way that was recalled while its probe was out. Way 0
  // is free and way 1 holds B, in one macro word; A's probe is held while B
  // is recalled and its grant freed, and A's answer then records A in way 0.
  // B must stay unrecorded.
  task automatic race_stale_neighbour();
    region_t first;
    region_t region_a;
    region_t region_b;
    int      entry;
    bit      recalled;
    first    = fresh_region(5, 17);
    region_b = fresh_region(5, 17);
    region_a = fresh_region(5, 17);
    install(first, 20);
    install(region_b, 21);
    sync();
    send_remote(2500, first);
    expect_grant(2500, 1'b1, "recall of the first region of the set");
    quiesce();

    la_prsp_manual = 1'b1;
    sync();
    send_local(22, region_a);
    expect_decision(22, 1'b0, "read of A before its install");
    while (held_probes.size() == 0)
      @(posedge clk);
    entry = held_probes[0].entry;
    if (held_probes[0].region != region_a)
      fail("stale-neighbour case probed another region");
    void'(held_probes.pop_front());

    sync();
    send_remote(2501, region_b);
    wait_grant(2501, recalled);
    if (!recalled)
      fail("grant for the recorded neighbour has recalled 0");
    // The grant is freed while A's probe stays open
    cycles(200);

    sync();
    send_response(5, entry, 1'b0);
    la_prsp_manual = 1'b0;
    wait_recorded(region_a);
    sync();
    send_local(23, region_a);
    expect_decision(23, 1'b1, "read of A after its install");
    sync();
    send_local(24, region_b);
    expect_decision(24, 1'b0, "read of the recalled neighbour after the install beside it");
    quiesce();
  endtask

  // A read that opens a probe and a remote request to its region a few
  // cycles apart, in every slice. At offset 1 the remote request is looked
  // up in the slot right behind the read, and that case is repeated with
  // 0 to 7 probe entries held open, so the read's probe takes each entry in
  // turn. The probe must be cancelled in every case.
  task automatic race_probe_remote();
    region_t regions [NUM_SLICES];
    region_t fillers [$];
    int      offsets [4];
    int      index;
    int      round;
    int      ahead;
    probe_t  probe;
    offsets = '{-1, 0, 2, 1};
    round   = 0;
    foreach (offsets[k])
      for (int held = 0; held < ((offsets[k] == 1) ? PROBE_DEPTH : 1); held++) begin
        fillers.delete();
        for (int i = 0; i < held; i++)
          for (int s = 0; s < NUM_SLICES; s++)
            fillers.push_back(fresh_region(s));
        for (int s = 0; s < NUM_SLICES; s++)
          regions[s] = fresh_region(s);
        la_prsp_manual = 1'b1;
        open_probes(fillers, cycle);
        for (int step = -1; step < NUM_SLICES + 2; step++) begin
          sync();
          if (step >= 0 && step < NUM_SLICES)
            send_local(step, regions[step]);
          index = step - offsets[k];
          if (index >= 0 && index < NUM_SLICES)
            send_remote(3300 + NUM_SLICES * round + index, regions[index]);
        end
        for (int s = 0; s < NUM_SLICES; s++) begin
          expect_decision(s, 1'b0, "read of an unrecorded region beside a remote request");
          expect_grant(3300 + NUM_SLICES * round + s, 1'b0, "remote request beside a read of its region");
        end
        cycles(20);
        ahead = 0;
        foreach (regions[s])
          ahead += probes_for(regions[s], req_time[s]);
        info($sformatf("probe and remote request, offset %0d, %0d entries held: %0d of %0d reads probed",
                       offsets[k], held, ahead, NUM_SLICES));
        sync();
        while (held_probes.size() > 0) begin
          probe = held_probes.pop_front();
          send_response(int'(probe.region[2:0]), probe.entry, 1'b0);
        end
        la_prsp_manual = 1'b0;
        quiesce();
        for (int s = 0; s < NUM_SLICES; s++) begin
          sync();
          send_local(8 + s, regions[s]);
        end
        for (int s = 0; s < NUM_SLICES; s++)
          expect_decision(8 + s, 1'b0, "read after its probe met a remote request");
        quiesce();
        round++;
      end
  endtask

  // Reads of one new region in consecutive cycles, in every slice
  task automatic race_read_burst();
    region_t regions [NUM_SLICES];
    longint  start;
    start = cycle;
    for (int s = 0; s < NUM_SLICES; s++) begin
      regions[s] = fresh_region(s);
      for (int r = 0; r < 3; r++) begin
        sync();
        send_local(3 * s + r, regions[s]);
      end
    end
    for (int i = 0; i < 3 * NUM_SLICES; i++)
      expect_decision(i, 1'b0, "read in a burst to a new region");
    cycles(40);
    for (int s = 0; s < NUM_SLICES; s++)
      if (probes_for(regions[s], start) != 1)
        fail($sformatf("%0d region probes for a burst of reads in slice %0d",
                       probes_for(regions[s], start), s));
    quiesce();
  endtask

  task automatic test_races();
    watchdog_cycles = 40000;
    start_up();
    info("race install remote");
    race_install_remote();
    info("race read remote");
    race_read_remote();
    info("race completion lookup");
    race_completion_lookup();
    info("race read stream");
    race_read_stream();
    info("race stale neighbour");
    race_stale_neighbour();
    info("race probe remote");
    race_probe_remote();
    info("race read burst");
    race_read_burst();
    check_counters("after the races");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Grant credits and the grant order
  // ===========================================================================
  task automatic expect_no_probe(region_t region, int tag, string what);
    longint start;
    start = cycle;
    sync();
    send_local(tag, region);
    expect_decision(tag, 1'b0, what);
    cycles(30);
    if (probes_for(region, start) != 0)
      fail($sformatf("%s: region probe for region %h while its grant is not freed", what, region));
  endtask

  task automatic expect_probe(region_t region, int tag, string what);
    longint start;
    start = cycle;
    sync();
    send_local(tag, region);
    expect_decision(tag, 1'b0, what);
    wait_probe(region, start, 100);
  endtask

  task automatic free_grants(int count);
    sync();
    gnt_free_requests += count;
    while (gnt_free_requests > 0)
      @(posedge clk);
    cycles(30);
  endtask

  // Eight grants of one slice fill the link agent's buffer, and each is
  // freed in turn. A round of two grants in between moves the slice's grant
  // order queue on by one entry, so the full queue is seen at each of its
  // positions in every slice.
  task automatic grant_order_full();
    region_t regions [$];
    bit      verdicts[$];
    int      entries [$];
    int      remote_tag;
    longint  start;
    remote_tag = 1000;
    la_copy_pct = 100;
    for (int s = 0; s < NUM_SLICES; s++)
      for (int round = 0; round < RECALL_DEPTH - 1; round++) begin
        regions.delete();
        for (int i = 0; i < GRANT_BUFFER; i++) begin
          regions.push_back(fresh_region(s));
          sync();
          send_remote(remote_tag + i, regions[i]);
        end
        for (int i = 0; i < GRANT_BUFFER; i++)
          expect_grant(remote_tag + i, 1'b0, "remote request that fills the grant buffer");
        remote_tag += GRANT_BUFFER;
        free_grants(GRANT_BUFFER);
        start = cycle;
        read_all(regions, verdicts, entries);
        cycles(30);
        foreach (regions[i])
          if (probes_for(regions[i], start) != 1)
            fail($sformatf("region %h sent %0d probes after its grant was freed from a full buffer",
                           regions[i], probes_for(regions[i], start)));

        // Two grants at once move the queue by one entry
        for (int i = 0; i < 2; i++) begin
          sync();
          send_remote(remote_tag + i, fresh_region(s));
        end
        for (int i = 0; i < 2; i++)
          wait_granted(remote_tag + i);
        remote_tag += 2;
        free_grants(2);
        quiesce();
      end
    la_copy_pct = 0;
  endtask

  task automatic test_grant_order();
    region_t first;
    region_t second;
    region_t third;
    region_t held [3];
    bit      recalled;

    watchdog_cycles = 40000;
    la_gnt_wait = 420;
    la_gnt_gap  = 6;
    la_gnt_hold = 1'b1;
    start_up();

    // A grant already waiting when the initial pulses arrive
    first = fresh_region(0);
    sync();
    send_remote(2500, first);
    cycles(60);
    if (granted(2500))
      fail("grant sent before the link agent returned any grant credit");
    while (gnt_initial_sent == 0)
      @(posedge clk);
    wait_grant(2500, recalled, 100);
    if (recalled)
      fail("grant to an unrecorded region has recalled 1");
    for (int i = 0; i < 3; i++)
      expect_no_probe(first, 6 + i, "read while the initial grant credits arrive");
    while (gnt_initial_sent < GRANT_BUFFER)
      @(posedge clk);
    cycles(40);
    expect_no_probe(first, 9, "read after the initial grant credits");
    free_grants(1);
    expect_probe(first, 10, "read after the grant was freed");
    wait_recorded(first);

    // A probe must not overtake a grant while n_gnt_credit is withheld
    second = fresh_region(3);
    third  = fresh_region(3);
    install(third, 11);
    sync();
    send_remote(2501, second);
    expect_grant(2501, 1'b0, "remote request to an unrecorded region");
    sync();
    send_remote(2502, third);
    expect_grant(2502, 1'b1, "remote request to a recorded region");
    for (int i = 0; i < 4; i++) begin
      expect_no_probe(second, 12, "read of a granted region");
      expect_no_probe(third, 13, "read of a recalled region");
      cycles(20);
    end
    free_grants(1);
    expect_probe(second, 14, "read after the first grant was freed");
    expect_no_probe(third, 15, "read while the second grant is held");
    free_grants(1);
    expect_probe(third, 16, "read after the second grant was freed");
    quiesce();

    // Grants of several slices are freed in the order they were sent
    held[0] = fresh_region(1);
    held[1] = fresh_region(2);
    held[2] = fresh_region(1);
    for (int i = 0; i < 3; i++) begin
      sync();
      send_remote(2510 + i, held[i]);
      expect_grant(2510 + i, 1'b0, "remote request to an unrecorded region");
    end
    for (int i = 0; i < 3; i++) begin
      free_grants(1);
      for (int j = i + 1; j < 3; j++)
        expect_no_probe(held[j], 20 + j, "read of a region whose grant is younger");
      expect_probe(held[i], 30 + i, "read of the region whose grant was freed");
    end
    grant_order_full();
    la_gnt_hold = 1'b0;
    quiesce();
    check_counters("after the grant order run");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Exhaustion of tracker, probes, recall queue and credits
  // ===========================================================================
  // Every tracker entry of every slice holds a BYPASS to a region of its
  // own, so a recall must find each entry by its own region. The inverted
  // pass complements every region bit above the slice field, so each stored
  // bit is compared at both values.
  function automatic region_t tracker_region(int slice, int k, bit inverted);
    logic [SLICE_REGION-1:0] bits;
    bits = {25'(4000 + k), 8'(100 + k)};
    return {inverted ? ~bits : bits, 3'(slice)};
  endfunction

  task automatic exhaust_tracker(bit inverted);
    region_t all      [$];
    region_t list     [$];
    region_t spare    [NUM_SLICES];
    region_t held     [NUM_SLICES][TRACKER_DEPTH];
    bit      taken    [NUM_SLICES][TRACKER_DEPTH];
    int      bypassed [NUM_SLICES];
    bit      verdicts [$];
    int      entries  [$];
    int      slice;
    int      remote_tag;
    bit      recalled;
    logic [15:0] word;

    for (int k = 0; k <= TRACKER_DEPTH; k++)
      for (int s = 0; s < NUM_SLICES; s++)
        all.push_back(tracker_region(s, k, inverted));
    install_all(all);

    // Exactly TRACKER_DEPTH BYPASS per slice, then SNOOP
    fe_cmp_hold = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      bypassed[s] = 0;
      spare[s]    = tracker_region(s, TRACKER_DEPTH, inverted);
      for (int e = 0; e < TRACKER_DEPTH; e++)
        taken[s][e] = 1'b0;
    end
    list = all[0:TRACKER_DEPTH * NUM_SLICES - 1];
    read_all(list, verdicts, entries);
    foreach (list[i]) begin
      slice = int'(list[i][2:0]);
      if (!verdicts[i])
        fail($sformatf("read %0d of slice %0d got SNOOP with tracker entries free", bypassed[slice], slice));
      else if (entries[i] >= TRACKER_DEPTH || taken[slice][entries[i]])
        fail($sformatf("tracker entry %0d of slice %0d given twice", entries[i], slice));
      else begin
        taken[slice][entries[i]] = 1'b1;
        held[slice][entries[i]]  = list[i];
        bypassed[slice]++;
      end
    end
    list.delete();
    for (int s = 0; s < NUM_SLICES; s++) begin
      list.push_back(spare[s]);
      list.push_back(spare[s]);
    end
    expect_all(list, 1'b0, "read with every tracker entry of its slice taken");

    // Recalls in groups of RECALL_DEPTH entries per slice. No grant may leave
    // before the completion of its entry.
    for (int first = 0; first < TRACKER_DEPTH; first += RECALL_DEPTH) begin
      for (int e = first; e < first + RECALL_DEPTH; e++)
        for (int s = 0; s < NUM_SLICES; s++)
          if (taken[s][e]) begin
            sync();
            send_remote(3200 + 64 * s + e, held[s][e]);
          end
      cycles(100);
      for (int e = first; e < first + RECALL_DEPTH; e++)
        for (int s = 0; s < NUM_SLICES; s++)
          if (taken[s][e] && granted(3200 + 64 * s + e))
            fail($sformatf("grant for tracker entry %0d of slice %0d before its completion", e, s));
      sync();
      for (int i = held_completions.size() - 1; i >= 0; i--) begin
        word = held_completions[i];
        if (int'(word[8:3]) >= first && int'(word[8:3]) < first + RECALL_DEPTH) begin
          completion_queue.push_back(word);
          held_completions.delete(i);
        end
      end
      for (int e = first; e < first + RECALL_DEPTH; e++)
        for (int s = 0; s < NUM_SLICES; s++)
          if (taken[s][e]) begin
            remote_tag = 3200 + 64 * s + e;
            wait_grant(remote_tag, recalled, 1000);
            if (granted(remote_tag) && !recalled)
              fail($sformatf("grant for tracker entry %0d of slice %0d has recalled 0", e, s));
          end
    end
    sync();
    release_completions();
    fe_cmp_hold = 1'b0;
    quiesce();
    list.delete();
    for (int s = 0; s < NUM_SLICES; s++)
      list.push_back(spare[s]);
    expect_all(list, 1'b1, "read after the tracker drained");
    quiesce();
  endtask

  // A remote request in the slot right behind a BYPASS to its region, for
  // every tracker entry of every slice. Entries below the raced one hold
  // BYPASS reads of a spare region, so each race takes the next entry.
  task automatic exhaust_tracker_ahead();
    region_t     all        [$];
    region_t     list       [$];
    region_t     spare      [NUM_SLICES];
    region_t     raced      [NUM_SLICES][TRACKER_DEPTH];
    bit          bypassed   [NUM_SLICES][TRACKER_DEPTH];
    bit          race_entry [NUM_SLICES][64];
    int          index;
    int          ahead;
    int          remote_tag;
    bit          recalled;
    logic [15:0] word;

    for (int k = 0; k <= TRACKER_DEPTH; k++)
      for (int s = 0; s < NUM_SLICES; s++)
        all.push_back(make_region(s, 100 + k, 4100 + k));
    install_all(all);
    for (int s = 0; s < NUM_SLICES; s++)
      spare[s] = make_region(s, 100 + TRACKER_DEPTH, 4100 + TRACKER_DEPTH);

    fe_cmp_hold = 1'b1;
    ahead = 0;
    for (int first = 0; first < TRACKER_DEPTH; first += RECALL_DEPTH) begin
      foreach (race_entry[s, e])
        race_entry[s][e] = 1'b0;
      for (int e = first; e < first + RECALL_DEPTH; e++) begin
        for (int s = 0; s < NUM_SLICES; s++)
          raced[s][e] = make_region(s, 100 + e, 4100 + e);
        for (int step = 0; step <= NUM_SLICES; step++) begin
          sync();
          if (step < NUM_SLICES)
            send_local(step, raced[step][e]);
          index = step - 1;
          if (index >= 0)
            send_remote(3200 + 64 * index + e, raced[index][e]);
        end
        for (int s = 0; s < NUM_SLICES; s++) begin
          wait_decided(s);
          bypassed[s][e] = dec_verdict[s];
          ahead += dec_verdict[s];
          if (dec_verdict[s])
            race_entry[s][dec_entry[s]] = 1'b1;
        end
      end

      // Grants wait for the completions of the raced entries
      cycles(100);
      for (int e = first; e < first + RECALL_DEPTH; e++)
        for (int s = 0; s < NUM_SLICES; s++)
          if (bypassed[s][e] && granted(3200 + 64 * s + e))
            fail($sformatf("grant behind the BYPASS on tracker entry %0d of slice %0d before its completion",
                           e, s));
      sync();
      for (int i = held_completions.size() - 1; i >= 0; i--) begin
        word = held_completions[i];
        if (race_entry[word[2:0]][word[8:3]]) begin
          completion_queue.push_back(word);
          held_completions.delete(i);
        end
      end
      for (int e = first; e < first + RECALL_DEPTH; e++)
        for (int s = 0; s < NUM_SLICES; s++) begin
          remote_tag = 3200 + 64 * s + e;
          wait_grant(remote_tag, recalled, 1000);
          if (granted(remote_tag) && !recalled)
            fail($sformatf("grant for the region of tracker entry %0d of slice %0d has recalled 0", e, s));
        end

      // Spare reads take the entries again
      list.delete();
      for (int s = 0; s < NUM_SLICES; s++)
        for (int e = first; e < first + RECALL_DEPTH; e++)
          if (bypassed[s][e])
            list.push_back(spare[s]);
      expect_all(list, 1'b1, "spare read that refills the tracker");
    end
    info($sformatf("BYPASS and remote request one slot apart: %0d of %0d reads looked up first",
                   ahead, NUM_SLICES * TRACKER_DEPTH));

    // Full in every slice
    list.delete();
    for (int s = 0; s < NUM_SLICES; s++)
      list.push_back(spare[s]);
    expect_all(list, 1'b0, "read with every tracker entry of its slice taken");
    sync();
    release_completions();
    fe_cmp_hold = 1'b0;
    quiesce();
    expect_all(list, 1'b1, "read after the tracker drained");
    quiesce();
  endtask

  task automatic exhaust_probes();
    region_t regions [10];
    longint  start;
    int      probed;
    start = cycle;
    la_prsp_manual = 1'b1;
    for (int i = 0; i < 10; i++) begin
      regions[i] = fresh_region(4);
      sync();
      send_local(i, regions[i]);
    end
    for (int i = 0; i < 10; i++)
      expect_decision(i, 1'b0, "read of an unrecorded region");
    cycles(60);
    probed = 0;
    for (int i = 0; i < 10; i++) begin
      probed += probes_for(regions[i], start);
      if (i < PROBE_DEPTH && probes_for(regions[i], start) != 1)
        fail($sformatf("read %0d with a free probe entry sent no probe", i));
      if (i >= PROBE_DEPTH && probes_for(regions[i], start) != 0)
        fail($sformatf("read %0d sent a probe with every probe entry open", i));
    end
    sync();
    while (held_probes.size() > 0) begin
      probe_t probe;
      probe = held_probes.pop_front();
      send_response(int'(probe.region[2:0]), probe.entry, 1'b0);
    end
    la_prsp_manual = 1'b0;
    quiesce();
    for (int i = 0; i < 10; i++) begin
      sync();
      send_local(i, regions[i]);
      expect_decision(i, i < PROBE_DEPTH, "read after the probe table drained");
    end
    quiesce();
  endtask

  // Every probe entry of every slice is cancelled by a remote request and
  // then opened again for a new region. The answers to the new probes reach
  // each slice back to back and install into one set, so more than half of
  // the slice's response queue waits.
  task automatic exhaust_probe_reuse();
    region_t cancelled [$];
    region_t reused    [$];
    probe_t  probe;
    longint  start;
    int      waited;

    for (int k = 0; k < PROBE_DEPTH; k++)
      for (int s = 0; s < NUM_SLICES; s++) begin
        cancelled.push_back(make_region(s, 160 + k, 5000 + k));
        reused.push_back(make_region(s, 170, 5100 + k));
      end

    // Open probes, then a remote request to each region
    la_prsp_manual = 1'b1;
    start = cycle;
    open_probes(cancelled, start);
    foreach (cancelled[i]) begin
      sync();
      send_remote(3600 + i, cancelled[i]);
    end
    foreach (cancelled[i])
      expect_grant(3600 + i, 1'b0, "remote request to a region with an open probe");
    sync();
    while (held_probes.size() > 0) begin
      probe = held_probes.pop_front();
      send_response(int'(probe.region[2:0]), probe.entry, 1'b0);
    end
    la_prsp_manual = 1'b0;
    quiesce();
    la_copy_pct = 100;
    expect_all(cancelled, 1'b0, "read of a region whose probe was cancelled");
    quiesce();
    la_copy_pct = 0;

    // The same entries again, answered slice by slice
    la_prsp_manual = 1'b1;
    start = cycle;
    open_probes(reused, start);
    sync();
    for (int s = 0; s < NUM_SLICES; s++)
      foreach (held_probes[i])
        if (int'(held_probes[i].region[2:0]) == s)
          send_response(s, held_probes[i].entry, 1'b0);
    held_probes.delete();
    la_prsp_manual = 1'b0;
    waited = 0;
    while (waited < 400 && !sf_ref_model::quiet()) begin
      @(posedge clk);
      waited++;
    end
    foreach (reused[i])
      if (!sf_ref_model::region_recorded(reused[i]))
        fail($sformatf("model did not record region %h after its answer", reused[i]));
    cycles(2 * sf_ref_model::settle);
    expect_all(reused, 1'b1, "read of a region recorded through a reused probe entry");
    quiesce();
  endtask

  // Twelve reads into one slice and twelve spread over the others, with
  // snoop credits withheld. No read waits for a credit, and no slice has
  // more probes than its probe entries.
  task automatic exhaust_snoop_credits();
    region_t regions [24];
    longint  start;
    int      probed;
    int      per_slice [NUM_SLICES];
    start = cycle;
    la_snp_hold = 1'b1;
    cycles(10);
    for (int i = 0; i < 24; i++) begin
      regions[i] = fresh_region((i < 12) ? 7 : i % (NUM_SLICES - 1));
      sync();
      send_local(i, regions[i]);
    end
    for (int i = 0; i < 24; i++)
      expect_decision(i, 1'b0, "read with snoop credits withheld");
    cycles(100);
    probed = 0;
    for (int i = 0; i < 24; i++)
      probed += probes_for(regions[i], start);
    if (probed > la_snp_depth)
      fail($sformatf("%0d probes left with %0d snoop credits", probed, la_snp_depth));
    sync();
    la_snp_hold = 1'b0;
    quiesce();
    probed = 0;
    foreach (per_slice[s])
      per_slice[s] = 0;
    for (int i = 0; i < 24; i++) begin
      probed += probes_for(regions[i], start);
      per_slice[regions[i][2:0]] += probes_for(regions[i], start);
    end
    info($sformatf("snoop credits withheld: %0d of 24 reads probed, %0d of 12 in slice 7",
                   probed, per_slice[7]));
    foreach (per_slice[s])
      if (per_slice[s] > PROBE_DEPTH)
        fail($sformatf("slice %0d sent %0d probes with %0d probe entries", s, per_slice[s],
                       PROBE_DEPTH));
  endtask

  task automatic exhaust_decision_credits();
    longint start;
    longint  seen;
    region_t region;
    start = decisions_seen;
    fe_dec_hold = 1'b1;
    for (int i = 0; i < 40; i++) begin
      sync();
      send_local(i, fresh_region(1), 2'(i % 4));
    end
    cycles(200);
    seen = decisions_seen - start;
    if (seen > fe_dec_depth)
      fail($sformatf("%0d decisions with %0d decision credits", seen, fe_dec_depth));
    if (local_queue.size() == 0)
      fail("forty local requests into one slice were all taken while no decision could leave");

    // Grants still leave while decisions wait
    region = fresh_region(5);
    sync();
    send_remote(2600, region);
    expect_grant(2600, 1'b0, "remote request while decisions wait");
    sync();
    fe_dec_hold = 1'b0;
    for (int i = 0; i < 40; i++)
      wait_decided(i, 2000);
    quiesce();
  endtask

  task automatic exhaust_grant_credits();
    longint start;
    start = grants_seen;
    la_gnt_hold = 1'b1;
    for (int i = 0; i < 20; i++) begin
      sync();
      send_remote(2700 + i, fresh_region(i % NUM_SLICES));
    end
    cycles(200);
    if (grants_seen - start != GRANT_BUFFER)
      fail($sformatf("%0d grants with %0d grant credits", grants_seen - start, GRANT_BUFFER));

    // Local reads are still answered
    for (int i = 0; i < 10; i++) begin
      sync();
      send_local(i, fresh_region(i % NUM_SLICES));
    end
    for (int i = 0; i < 10; i++)
      expect_decision(i, 1'b0, "read while grant credits are withheld");
    sync();
    la_gnt_hold = 1'b0;
    for (int i = 0; i < 20; i++)
      wait_granted(2700 + i, 2000);
    quiesce();
  endtask

  // Full recall queue with n_gnt_credit withheld
  task automatic exhaust_recall_grant();
    region_t region;
    int      waiting;
    la_gnt_hold = 1'b1;
    for (int i = 0; i < RECALL_DEPTH + 4; i++) begin
      sync();
      send_remote(2800 + i, fresh_region(5));
    end
    cycles(150);
    waiting = 0;
    for (int i = 0; i < RECALL_DEPTH + 4; i++)
      waiting += !granted(2800 + i);
    if (waiting != 4)
      fail($sformatf("%0d of %0d remote requests wait with the recall queue full", waiting,
                     RECALL_DEPTH + 4));

    // Installs, reads and completions still go through the slice
    region = fresh_region(5);
    install(region, 20);
    sync();
    send_local(21, region);
    expect_decision(21, 1'b1, "read in a slice with a full recall queue");
    sync();
    la_gnt_hold = 1'b0;
    for (int i = 0; i < RECALL_DEPTH + 4; i++)
      wait_granted(2800 + i, 3000);
    quiesce();
  endtask

  // Full recall queue waiting on completions, with s_dec_credit withheld
  task automatic exhaust_recall_decision();
    region_t regions [RECALL_DEPTH];
    region_t extra;
    bit      recalled;
    for (int i = 0; i < RECALL_DEPTH; i++) begin
      regions[i] = fresh_region(6);
      install(regions[i], i);
    end
    fe_cmp_hold = 1'b1;
    for (int i = 0; i < RECALL_DEPTH; i++) begin
      sync();
      send_local(i, regions[i]);
      expect_decision(i, 1'b1, "read of a recorded region");
    end
    for (int i = 0; i < RECALL_DEPTH; i++) begin
      sync();
      send_remote(2900 + i, regions[i]);
    end
    extra = fresh_region(6);
    sync();
    send_remote(2900 + RECALL_DEPTH, extra);
    cycles(100);
    for (int i = 0; i <= RECALL_DEPTH; i++)
      if (granted(2900 + i))
        fail($sformatf("remote request %0d granted while its recall waits", i));

    // Decisions stop, grants still follow the completions
    fe_dec_hold = 1'b1;
    for (int i = 0; i < 16; i++) begin
      sync();
      send_local(20 + i, fresh_region(6));
    end
    cycles(100);
    while (held_completions.size() > 0) begin
      sync();
      completion_queue.push_back(held_completions.pop_front());
      cycles(10);
    end
    fe_cmp_hold = 1'b0;
    for (int i = 0; i < RECALL_DEPTH; i++) begin
      wait_grant(2900 + i, recalled, 1000);
      if (!recalled)
        fail("grant after a recall has recalled 0");
    end
    wait_grant(2900 + RECALL_DEPTH, recalled, 1000);
    sync();
    fe_dec_hold = 1'b0;
    for (int i = 0; i < 16; i++)
      wait_decided(20 + i, 2000);
    quiesce();
  endtask

  task automatic test_exhaust();
    watchdog_cycles = 60000;
    start_up();
    info("exhaust tracker");
    exhaust_tracker(1'b0);
    exhaust_tracker(1'b1);
    info("exhaust tracker ahead");
    exhaust_tracker_ahead();
    info("exhaust probes");
    exhaust_probes();
    info("exhaust probe reuse");
    exhaust_probe_reuse();
    info("exhaust snoop credits");
    exhaust_snoop_credits();
    info("exhaust decision credits");
    exhaust_decision_credits();
    info("exhaust grant credits");
    exhaust_grant_credits();
    info("exhaust recall grant");
    exhaust_recall_grant();
    info("exhaust recall decision");
    exhaust_recall_decision();
    check_counters("after the exhaustion run");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Core reset alone in mid-traffic
  // ===========================================================================
  task automatic test_core_reset();
    region_t     kept;
    region_t     other;
    int          held_dec_credit;
    int          held_gnt_credit;
    longint      start_decisions;
    longint      start_grants;
    logic [31:0] data;
    logic [1:0]  answer;
    packet_t     packet;
    bit          got;

    watchdog_cycles = 20000;
    start_up();
    kept = fresh_region(1);
    install(kept, 0);
    set_control(2'b01);
    la_copy_pct = 15;
    sync();
    fe_auto = 1'b1;
    la_auto = 1'b1;
    cycles(700);

    // A ring read in flight when the core reset begins is answered either way
    ring_send(RING_READ, REG_BYPASS_COUNT, '0, 0);
    repeat (2) @(posedge w_ring_clk);
    sync();
    fe_auto = 1'b0;
    la_auto = 1'b0;
    held_dec_credit = u_monitor.dec_credit;
    held_gnt_credit = u_monitor.gnt_credit;
    #(0.29);
    rst_n = 1'b0;
    ring_wait(packet, got);
    if (!got)
      fail("ring read pending at the core reset got no response");
    else if (packet.header[11:10] == RING_RESP_BUSY && packet.data != '0)
      fail("busy ring response carries data");

    // Ring accesses during the core reset are answered busy
    ring_read(REG_BYPASS_COUNT, data, answer);
    if (answer != RING_RESP_BUSY)
      fail("ring read during the core reset not answered busy");
    ring_access(RING_WRITE, REG_CONTROL, 32'h0, answer, data);
    if (answer != RING_RESP_BUSY)
      fail("ring write during the core reset not answered busy");

    // First access in the first cycle after the credits return
    other = fresh_region(6);
    send_local(7, kept);
    send_remote(3000, other);
    #(0.53);
    rst_n = 1'b1;
    @(posedge clk);
    core_release = cycle;
    expect_decision(7, 1'b0, "read of a region recorded before the core reset");
    if (req_time[7] != credit_first[0] + 1)
      fail($sformatf("first local request at cycle %0d, first credit at %0d", req_time[7], credit_first[0]));
    expect_grant(3000, 1'b0, "first remote request after the core reset");
    if (rreq_time[3000] != credit_first[2] + 1)
      fail($sformatf("first remote request at cycle %0d, first credit at %0d", rreq_time[3000],
                     credit_first[2]));
    quiesce();
    check_input_credits("after the core reset");
    check_counters("after the core reset");

    // Output credits that the block held at the reset are gone. With every
    // credit withheld, only the neighbours' new announcements count.
    if (held_dec_credit == 0 || held_gnt_credit == 0)
      fail($sformatf("block held %0d decision and %0d grant credits at the core reset, none to lose",
                     held_dec_credit, held_gnt_credit));
    start_decisions = decisions_seen;
    start_grants    = grants_seen;
    sync();
    fe_dec_hold = 1'b1;
    la_gnt_hold = 1'b1;
    la_snp_hold = 1'b1;
    for (int i = 0; i < 12; i++) begin
      sync();
      send_local(20 + i, fresh_region(i % NUM_SLICES));
      send_remote(3010 + i, fresh_region(i % NUM_SLICES));
    end
    cycles(200);
    if (decisions_seen - start_decisions != fe_dec_depth)
      fail($sformatf("%0d decisions after the core reset with %0d decision credits",
                     decisions_seen - start_decisions, fe_dec_depth));
    if (grants_seen - start_grants != GRANT_BUFFER)
      fail($sformatf("%0d grants after the core reset with %0d grant credits",
                     grants_seen - start_grants, GRANT_BUFFER));
    sync();
    fe_dec_hold = 1'b0;
    la_gnt_hold = 1'b0;
    la_snp_hold = 1'b0;
    for (int i = 0; i < 12; i++) begin
      wait_decided(20 + i, 2000);
      wait_granted(3010 + i, 2000);
    end
    quiesce();

    // Normal traffic again
    sync();
    fe_auto = 1'b1;
    la_auto = 1'b1;
    cycles(600);
    sync();
    fe_auto = 1'b0;
    la_auto = 1'b0;
    quiesce();
    check_counters("after traffic following the core reset");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Ring reset alone in mid-traffic
  // ===========================================================================
  task automatic test_ring_reset();
    region_t     regions [4];
    logic [31:0] data;
    logic [1:0]  answer;
    longint      released;

    watchdog_cycles = 20000;
    start_up();
    for (int i = 0; i < 4; i++) begin
      regions[i] = fresh_region(2 * i + 1);
      install(regions[i], i);
    end
    set_control(2'b01);
    la_copy_pct = 15;
    sync();
    fe_auto = 1'b1;
    la_auto = 1'b1;
    cycles(400);

    // Reset the ring while a read is inside the node
    ring_send(RING_READ, REG_SNOOP_COUNT, '0, 0);
    repeat (2) @(posedge w_ring_clk);
    #(2.77);
    w_ring_rst_n = 1'b0;
    repeat (4) @(posedge w_ring_clk);
    #(4.13);
    w_ring_rst_n = 1'b1;

    // Core access in the first cycle after the ring reset ends
    released = cycle;
    sync();
    fe_auto = 1'b0;
    send_local(63, regions[0]);
    expect_decision(63, 1'b1, "read of a recorded region after the ring reset");
    if (req_time[63] > released + 2)
      fail($sformatf("local request sent %0d cycles after the ring reset", req_time[63] - released));
    ring_rx.delete();

    // Ring access in the first ring cycle that has a credit
    ring_read(REG_CONTROL, data, answer);
    if (answer != RING_RESP_OK || data != 32'h1)
      fail($sformatf("CONTROL after the ring reset reads %h with answer %0d, expected 1", data, answer));
    if (ring_in_pulses != RING_IN_DEPTH + 3)
      fail($sformatf("%0d ring credit pulses after the ring reset and one read, expected %0d",
                     ring_in_pulses, RING_IN_DEPTH + 3));
    sync();
    fe_auto = 1'b1;
    cycles(400);
    sync();
    fe_auto = 1'b0;
    la_auto = 1'b0;
    quiesce();
    set_control(2'b11);
    check_counters("after the ring reset");
    wait_ring_credits("after the ring reset");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Register ring accesses
  // ===========================================================================
  task automatic expect_forward(logic [15:0] header, logic [31:0] value, logic [15:0] expected_header);
    packet_t packet;
    bit      got;
    ring_tx.push_back(header);
    ring_tx.push_back(value[15:0]);
    ring_tx.push_back(value[31:16]);
    ring_wait(packet, got);
    if (!got)
      fail($sformatf("ring packet %h was not forwarded", header));
    else if (packet.header != expected_header || packet.data != value)
      fail($sformatf("ring packet %h %h forwarded as %h %h", header, value, packet.header, packet.data));
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [1:0]  answer;
    region_t     kept;
    region_t     fresh;
    longint      start;
    logic [7:0]  unlisted [5];

    watchdog_cycles = 40000;
    start_up();
    check_counters("after reset");

    // Unlisted registers and counter writes
    unlisted = '{8'h01, 8'h09, 8'h10, 8'h80, 8'hff};
    foreach (unlisted[i])
      check_register(unlisted[i], "unlisted register");
    ring_access(RING_WRITE, 8'h09, 32'h5, answer, data);
    if (answer != RING_RESP_OK || data != 0)
      fail($sformatf("write to an unlisted register answered %0d with %h", answer, data));
    kept = fresh_region(0);
    install(kept, 0);
    ring_access(RING_WRITE, REG_INSTALL_COUNT, 32'h1234_5678, answer, data);
    if (answer != RING_RESP_OK || data != sf_ref_model::count_install_min)
      fail($sformatf("write to INSTALL_COUNT answered %0d with %h", answer, data));
    check_counters("after writes to counters");

    // Reserved CONTROL bits read 0
    sf_ref_model::control_start(2'b11, cycle);
    ring_access(RING_WRITE, REG_CONTROL, 32'hffff_fffc | 32'h3, answer, data);
    sf_ref_model::control_done(cycle);
    if (answer != RING_RESP_OK || data != 32'h3)
      fail($sformatf("CONTROL write of all ones answered %0d with %h", answer, data));

    // Forwarding
    expect_forward({4'd3, RING_READ, 2'b00, REG_CONTROL}, 32'hdead_beef, {4'd2, RING_READ, 2'b00, REG_CONTROL});
    expect_forward({4'd1, RING_WRITE, 2'b00, REG_CONTROL}, 32'h0, {4'd0, RING_WRITE, 2'b00, REG_CONTROL});
    expect_forward({4'hf, RING_RESP_OK, 2'b00, 8'h05}, 32'h0bad_cafe, {4'hf, RING_RESP_OK, 2'b00, 8'h05});
    expect_forward({4'hf, RING_RESP_BUSY, 2'b00, 8'h03}, 32'h0, {4'hf, RING_RESP_BUSY, 2'b00, 8'h03});
    check_register(REG_CONTROL, "after forwarding a write");

    // Packets back to back
    for (int i = 0; i < 3; i++)
      ring_send(RING_READ, 8'(REG_BYPASS_COUNT + i), $urandom, 0);
    for (int i = 0; i < 3; i++) begin
      packet_t packet;
      bit      got;
      ring_wait(packet, got);
      if (!got || packet.header[7:0] != 8'(REG_BYPASS_COUNT + i))
        fail($sformatf("back-to-back ring read %0d answered out of order", i));
    end

    // Filter enable
    set_control(2'b10);
    sync();
    send_local(1, kept);
    expect_decision(1, 1'b0, "read of a recorded region with the filter disabled");
    fresh = fresh_region(0);
    install(fresh, 2);
    set_control(2'b11);
    sync();
    send_local(3, fresh);
    expect_decision(3, 1'b1, "read of a region installed while the filter was disabled");

    // Install enable
    set_control(2'b01);
    fresh = fresh_region(5);
    start = cycle;
    sync();
    send_local(4, fresh);
    expect_decision(4, 1'b0, "read with installs disabled");
    sync();
    send_local(5, kept);
    expect_decision(5, 1'b1, "read of a recorded region with installs disabled");
    cycles(60);
    if (probes_for(fresh, start) != 0)
      fail("region probe with installs disabled");
    // A probe sent before installs were disabled records nothing when its
    // answer arrives after
    fresh = fresh_region(6);
    la_prsp_manual = 1'b1;
    set_control(2'b11);
    start = cycle;
    sync();
    send_local(7, fresh);
    expect_decision(7, 1'b0, "read of an unrecorded region");
    wait_probe(fresh, start);
    set_control(2'b01);
    sync();
    send_response(6, held_probes[0].entry, 1'b0);
    held_probes.delete();
    la_prsp_manual = 1'b0;
    cycles(60);
    sync();
    send_local(8, fresh);
    expect_decision(8, 1'b0, "read of a region answered while installs were disabled");

    set_control(2'b00);
    sync();
    send_local(6, kept);
    expect_decision(6, 1'b0, "read with the filter and installs disabled");
    set_control(2'b11);
    quiesce();
    check_counters("after control changes");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Protocol and parity errors
  // ===========================================================================
  // A parity error in every way of every slice. Set 231 of every slice is
  // filled, so all eight ways of each are read under each fault.
  task automatic parity_every_way();
    region_t regions [$];

    for (int w = 0; w < WAYS; w++)
      for (int s = 0; s < NUM_SLICES; s++)
        regions.push_back(make_region(s, 231, 6000 + w));
    install_all(regions);
    expect_all(regions, 1'b1, "read of a full set before the parity errors");
    quiesce();
    la_copy_pct = 100;

    // Table macros
    sf_tb_fault_pkg::table_flip_address = 8'd231;
    sf_tb_fault_pkg::table_flip_mask    = (64'd1 << 28) | (64'd1 << 60);
    sf_tb_fault_pkg::table_flip_enable  = 1'b1;
    foreach (regions[i])
      sf_ref_model::lookup_fault[sf_ref_model::set_index(regions[i])] = 1'b1;
    expect_all(regions, 1'b0, "read of a way with a table parity error");
    sf_ref_model::count_parity += regions.size();
    cycles(10);
    sf_tb_fault_pkg::table_flip_enable = 1'b0;
    foreach (regions[i])
      sf_ref_model::lookup_fault[sf_ref_model::set_index(regions[i])] = 1'b0;
    quiesce();
    expect_all(regions, 1'b1, "read once the table parity error is gone");
    quiesce();

    // Parity bits in the pseudo-LRU macro
    sf_tb_fault_pkg::lru_flip_address = 8'd231;
    sf_tb_fault_pkg::lru_flip_mask    = 32'hffff_ffff;
    sf_tb_fault_pkg::lru_flip_enable  = 1'b1;
    foreach (regions[i])
      sf_ref_model::lookup_fault[sf_ref_model::set_index(regions[i])] = 1'b1;
    expect_all(regions, 1'b0, "read of a way with a parity bit error");
    sf_ref_model::count_parity += regions.size();
    cycles(10);
    sf_tb_fault_pkg::lru_flip_enable = 1'b0;
    foreach (regions[i])
      sf_ref_model::lookup_fault[sf_ref_model::set_index(regions[i])] = 1'b0;
    quiesce();
    expect_all(regions, 1'b1, "read once the parity bit error is gone");
    quiesce();
    la_copy_pct = 0;
  endtask

  task automatic test_errors();
    region_t region;
    region_t empty;
    int      entry;
    int      index;
    bit      verdict;
    longint  start;

    watchdog_cycles = 30000;
    start_up();

    // Completions and responses that name free entries
    sync();
    send_completion(3, 17);
    send_completion(0, 40);
    send_response(2, 5, 1'b0);
    cycles(40);
    region = fresh_region(1, 230);
    install(region, 0);
    fe_cmp_hold = 1'b1;
    sync();
    send_local(1, region);
    expect_decision(1, 1'b1, "read of a recorded region");
    entry = dec_entry[1];
    sync();
    release_completions();
    fe_cmp_hold = 1'b0;
    cycles(20);
    sync();
    send_completion(1, entry);
    cycles(40);
    sync();
    send_response(1, responses[responses.size() - 1].entry, 1'b0);
    cycles(40);

    // A bad completion and a stale response in one slice, up to two cycles
    // apart, each counted on its own
    for (int offset = -2; offset <= 2; offset++) begin
      for (int step = -2; step < NUM_SLICES + 2; step++) begin
        sync();
        if (step >= 0 && step < NUM_SLICES)
          send_completion(step, 40 + step);
        if (step - offset >= 0 && step - offset < NUM_SLICES)
          send_response(step - offset, 7, 1'b0);
      end
      cycles(40);
    end
    quiesce();
    check_counters("after protocol errors");
    sync();
    send_local(2, region);
    expect_decision(2, 1'b1, "read after protocol errors");
    quiesce();

    // Parity error in the table macros
    index = sf_ref_model::set_index(region);
    la_copy_pct = 100;
    sf_tb_fault_pkg::table_flip_address = 8'd230;
    sf_tb_fault_pkg::table_flip_mask    = (64'd1 << 28) | (64'd1 << 60);
    sf_tb_fault_pkg::table_flip_enable  = 1'b1;
    sf_ref_model::lookup_fault[index]   = 1'b1;
    sync();
    send_local(3, region);
    expect_decision(3, 1'b0, "read of a recorded region with a parity error");
    sf_ref_model::count_parity++;
    cycles(10);
    sf_tb_fault_pkg::table_flip_enable = 1'b0;
    sf_ref_model::lookup_fault[index]  = 1'b0;
    quiesce();
    sync();
    send_local(4, region);
    expect_decision(4, 1'b1, "read of the region once the parity error is gone");
    quiesce();

    // Parity error in the parity and pseudo-LRU macro
    sf_tb_fault_pkg::lru_flip_address = 8'd230;
    sf_tb_fault_pkg::lru_flip_mask    = 32'hffff_ffff;
    sf_tb_fault_pkg::lru_flip_enable  = 1'b1;
    sf_ref_model::lookup_fault[index] = 1'b1;
    sync();
    send_local(5, region);
    expect_decision(5, 1'b0, "read with a parity bit error");
    sf_ref_model::count_parity++;
    cycles(10);
    sf_tb_fault_pkg::lru_flip_enable  = 1'b0;
    sf_ref_model::lookup_fault[index] = 1'b0;
    quiesce();

    // A set with no valid way still counts its parity error
    empty = fresh_region(2, 230);
    sf_tb_fault_pkg::table_flip_enable = 1'b1;
    sf_ref_model::lookup_fault[sf_ref_model::set_index(empty)] = 1'b1;
    sync();
    send_local(6, empty);
    expect_decision(6, 1'b0, "read of an empty set with a parity error");
    sf_ref_model::count_parity++;
    cycles(10);
    sf_tb_fault_pkg::table_flip_enable = 1'b0;
    sf_ref_model::lookup_fault[sf_ref_model::set_index(empty)] = 1'b0;
    quiesce();
    la_copy_pct = 0;
    sync();
    send_local(7, region);
    expect_decision(7, 1'b1, "read after the parity errors");
    quiesce();
    parity_every_way();
    check_counters("after parity errors");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Pseudo-LRU replacement
  // ===========================================================================
  task automatic verify_set(region_t members[$]);
    la_copy_pct = 100;
    foreach (members[i]) begin
      sync();
      send_local(50, members[i]);
      expect_decision(50, sf_ref_model::region_recorded(members[i]), "read checking the replacement");
    end
    quiesce();
    la_copy_pct = 0;
  endtask

  // Set 0 and the eight sets one address bit away from it are filled in
  // every slice, set 0 first, so each macro holds a way pair in both sets of
  // every pair and every set address bit of every macro is needed to keep
  // them apart.
  task automatic lru_address_bits();
    region_t first [$];
    region_t rest  [$];
    region_t all   [$];

    for (int w = 0; w < WAYS; w++)
      for (int s = 0; s < NUM_SLICES; s++)
        first.push_back(make_region(s, 0, 800 + w));
    install_all(first);
    for (int w = 0; w < WAYS; w++)
      for (int b = 0; b < SET_BITS; b++)
        for (int s = 0; s < NUM_SLICES; s++)
          rest.push_back(make_region(s, 1 << b, 900 + 16 * b + w));
    install_all(rest);
    all = {first, rest};
    expect_all(all, 1'b1, "read of a full set beside sets one address bit away");
    quiesce();
  endtask

  task automatic test_lru();
    region_t pool[$];
    region_t members[$];
    region_t region;
    bit      recalled;

    watchdog_cycles = 60000;
    start_up();

    // Fill one set, then record eight more
    for (int i = 0; i < 16; i++)
      pool.push_back(make_region(7, 240, 500 + i));
    for (int i = 0; i < 16; i++) begin
      install(pool[i], 0);
      members.push_back(pool[i]);
      if (i >= 7)
        verify_set(members);
    end

    // A recalled way is taken before the tree's choice
    region = members[members.size() - 3];
    if (!sf_ref_model::region_recorded(region))
      region = members[members.size() - 1];
    sync();
    send_remote(3100, region);
    expect_grant(3100, 1'b1, "remote request to a recorded region");
    quiesce();
    region = make_region(7, 240, 600);
    install(region, 1);
    members.push_back(region);
    verify_set(members);

    // Random installs into a second set
    pool.delete();
    members.delete();
    for (int i = 0; i < 12; i++)
      pool.push_back(make_region(0, 241, 700 + i));
    members = pool;
    for (int i = 0; i < 20; i++) begin
      region = pool[$urandom_range(11, 0)];
      if (sf_ref_model::region_recorded(region))
        continue;
      install(region, 2);
      if (i % 4 == 3)
        verify_set(members);
    end
    verify_set(members);
    lru_address_bits();
    check_counters("after the replacement run");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Random stress with credits withheld
  // ===========================================================================
  task automatic test_stress();
    logic [1:0] settings [4];

    watchdog_cycles = 30000;
    start_up();
    la_local_pct = 30;
    la_copy_pct  = 20;
    fe_read_pct  = 70;
    sync();
    fe_auto = 1'b1;
    la_auto = 1'b1;
    for (int phase = 0; phase < 20; phase++) begin
      sync();
      fe_dec_hold = $urandom_range(4, 0) == 0;
      la_snp_hold = $urandom_range(4, 0) == 0;
      la_gnt_hold = $urandom_range(4, 0) == 0;
      fe_cmp_max  = $urandom_range(200, 10);
      la_prsp_max = $urandom_range(100, 10);
      la_gnt_max  = $urandom_range(30, 1);
      info($sformatf("stress phase %0d: decision hold %0d, snoop hold %0d, grant hold %0d", phase,
                     fe_dec_hold, la_snp_hold, la_gnt_hold));
      for (int step = 0; step < 6; step++) begin
        cycles(50);
        if (la_gnt_hold && $urandom_range(2, 0) == 0)
          gnt_free_requests += $urandom_range(3, 1);
      end
    end
    sync();
    fe_dec_hold = 1'b0;
    la_snp_hold = 1'b0;
    la_gnt_hold = 1'b0;

    // Control changes under traffic
    settings = '{2'b10, 2'b11, 2'b10, 2'b11};
    foreach (settings[i]) begin
      set_control(settings[i]);
      cycles(200);
    end
    sync();
    fe_auto = 1'b0;
    la_auto = 1'b0;
    quiesce(8000);
    $display("ACTIVITY bypass %0d snoop %0d probe %0d install %0d to %0d recall %0d grants %0d",
             sf_ref_model::count_bypass, sf_ref_model::count_snoop, sf_ref_model::count_probe,
             sf_ref_model::count_install_min, sf_ref_model::count_install_max,
             sf_ref_model::count_recall, grants_seen);
    check_counters("after the stress run");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Slice fence
  // ===========================================================================
  task automatic set_fence(logic [7:0] value);
    logic [31:0] data;
    logic [1:0]  answer;
    sf_ref_model::fence_start(value, cycle);
    ring_access(RING_WRITE, REG_FENCE, {24'($urandom), value}, answer, data);
    sf_ref_model::fence_done(cycle);
    if (answer != RING_RESP_OK || data != {24'h0, value})
      fail($sformatf("FENCE write of %h answered %0d with %h", value, answer, data));
  endtask

  task automatic expect_fence(logic [7:0] value, string what);
    logic [31:0] data;
    logic [1:0]  answer;
    ring_read(REG_FENCE, data, answer);
    if (answer != RING_RESP_OK || data != {24'h0, value})
      fail($sformatf("%s: FENCE reads %h with answer %0d, expected %h", what, data, answer, value));
  endtask

  task automatic wait_entries_free(int slice, int entries[$], string what);
    longint start;
    int     busy;
    start = cycle;
    do begin
      @(posedge clk);
      busy = 0;
      foreach (entries[i])
        busy += sf_ref_model::trk_busy[slice][entries[i]];
    end while (busy > 0 && cycle - start < 400);
    if (busy > 0)
      fail($sformatf("%s: %0d BYPASS reads of slice %0d never completed", what, busy, slice));
  endtask

  // Each slice fenced alone, one after the other
  task automatic fence_walk();
    region_t kept [$];
    region_t fresh;
    bit      verdicts [$];
    int      entries [$];
    longint  start;

    for (int s = 0; s < NUM_SLICES; s++)
      kept.push_back(fresh_region(s));
    install_all(kept);
    for (int s = 0; s < NUM_SLICES; s++) begin
      set_fence(8'(1 << s));
      read_all(kept, verdicts, entries);
      foreach (kept[k])
        if (verdicts[k] != (k != s))
          fail($sformatf("slice %0d fenced: read of a recorded region in slice %0d got %s", s, k,
                         verdict_name(verdicts[k])));
      fresh = fresh_region(s);
      start = cycle;
      sync();
      send_local(0, fresh);
      expect_decision(0, 1'b0, "read of an unrecorded region in a fenced slice");
      cycles(40);
      if (probes_for(fresh, start) != 0)
        fail($sformatf("region probe from fenced slice %0d", s));
    end
    set_fence(8'h00);
    expect_all(kept, 1'b1, "read of a recorded region after the walk");
    quiesce();
  endtask

  // Slice 4 is fenced under workload traffic while four BYPASS reads of its
  // own are held. Workload tags stay below 48, so the test uses 48 to 63.
  task automatic fence_mid_traffic();
    localparam int FENCED = 4;
    region_t kept [NUM_SLICES];
    region_t list [$];
    region_t fresh;
    int      entries [$];
    int      bypass_start [NUM_SLICES];
    longint  start;

    for (int s = 0; s < NUM_SLICES; s++) begin
      kept[s] = fresh_region(s);
      list.push_back(kept[s]);
    end
    install_all(list);
    la_copy_pct = 15;
    sync();
    fe_auto = 1'b1;
    la_auto = 1'b1;
    cycles(400);

    // Reads held in flight across the write
    sync();
    fe_cmp_hold = 1'b1;
    for (int i = 0; i < 4; i++) begin
      sync();
      send_local(48 + i, kept[FENCED]);
    end
    for (int i = 0; i < 4; i++) begin
      expect_decision(48 + i, 1'b1, "read of a recorded region before the fence");
      entries.push_back(dec_entry[48 + i]);
    end
    set_fence(8'(1 << FENCED));

    // The first read behind the write's response already snoops
    sync();
    send_local(52, kept[FENCED]);
    expect_decision(52, 1'b0, "first read of the fenced slice after the write's response");

    // The held reads complete as usual
    sync();
    release_completions();
    fe_cmp_hold = 1'b0;
    wait_entries_free(FENCED, entries, "fence in mid-traffic");
    cycles(100);

    // The other seven bypass, the fenced slice snoops and sends no probe
    fresh = fresh_region(FENCED);
    start = cycle;
    for (int s = 0; s < NUM_SLICES; s++) begin
      sync();
      send_local(53 + s, kept[s]);
    end
    sync();
    send_local(61, fresh);
    for (int s = 0; s < NUM_SLICES; s++)
      expect_decision(53 + s, s != FENCED, "read of a recorded region beside a fenced slice");
    expect_decision(61, 1'b0, "read of an unrecorded region in a fenced slice");
    cycles(40);
    if (probes_for(fresh, start) != 0)
      fail("region probe from the slice fenced in mid-traffic");

    // Traffic goes on
    bypass_start = bypass_by_slice;
    cycles(600);
    for (int s = 0; s < NUM_SLICES; s++)
      if ((s == FENCED) != (bypass_by_slice[s] == bypass_start[s]))
        fail($sformatf("slice %0d sent %0d BYPASS decisions while slice %0d was fenced", s,
                       bypass_by_slice[s] - bypass_start[s], FENCED));
    sync();
    fe_auto = 1'b0;
    la_auto = 1'b0;
    quiesce();

    // The first read behind the unfence bypasses again
    set_fence(8'h00);
    sync();
    send_local(48, kept[FENCED]);
    expect_decision(48, 1'b1, "first read of the slice after the unfence");
    quiesce();
    la_copy_pct = 0;
  endtask

  // Probes of slices 6 and 5 are held open while slice 6 alone is fenced
  task automatic fence_probe_response();
    region_t fenced_region;
    region_t open_region;
    probe_t  probe;
    longint  start;

    fenced_region = fresh_region(6);
    open_region   = fresh_region(5);
    la_prsp_manual = 1'b1;
    start = cycle;
    sync();
    send_local(0, fenced_region);
    sync();
    send_local(1, open_region);
    expect_decision(0, 1'b0, "read of an unrecorded region");
    expect_decision(1, 1'b0, "read of an unrecorded region");
    wait_probe(fenced_region, start);
    wait_probe(open_region, start);
    set_fence(8'h40);

    sync();
    while (held_probes.size() > 0) begin
      probe = held_probes.pop_front();
      send_response(int'(probe.region[2:0]), probe.entry, 1'b0);
    end
    la_prsp_manual = 1'b0;
    cycles(60);
    check_register(REG_INSTALL_COUNT, "after an answer to a fenced slice");
    check_register(REG_PROTOCOL_COUNT, "after an answer to a fenced slice");
    sync();
    send_local(2, open_region);
    expect_decision(2, 1'b1, "read of a region answered beside a fenced slice");

    // Nothing was recorded, and the probe entry is free again
    set_fence(8'h00);
    start = cycle;
    sync();
    send_local(3, fenced_region);
    expect_decision(3, 1'b0, "read of a region answered while its slice was fenced");
    wait_probe(fenced_region, start);
    wait_recorded(fenced_region);
    sync();
    send_local(4, fenced_region);
    expect_decision(4, 1'b1, "read of the region once answered after the unfence");
    quiesce();
  endtask

  // Slice 2 is fenced with a BYPASS of its own in flight, and three of its
  // regions meet remote requests
  task automatic fence_recall();
    region_t recalled_region;
    region_t busy_region;
    region_t kept;
    region_t list [$];
    bit      recalled;

    recalled_region = fresh_region(2);
    busy_region     = fresh_region(2);
    kept            = fresh_region(2);
    list = '{recalled_region, busy_region, kept};
    install_all(list);
    fe_cmp_hold = 1'b1;
    sync();
    send_local(0, busy_region);
    expect_decision(0, 1'b1, "read of a recorded region before the fence");
    set_fence(8'h04);

    sync();
    send_remote(2700, recalled_region);
    expect_grant(2700, 1'b1, "remote request to a region recorded in a fenced slice");
    sync();
    send_remote(2701, fresh_region(2));
    expect_grant(2701, 1'b0, "remote request to an unrecorded region in a fenced slice");
    sync();
    send_remote(2702, busy_region);
    cycles(60);
    if (granted(2702))
      fail("grant left while a BYPASS of the fenced slice was in flight");
    sync();
    release_completions();
    fe_cmp_hold = 1'b0;
    wait_grant(2702, recalled);
    if (!recalled)
      fail("grant after a BYPASS of the fenced slice has recalled 0");
    quiesce();

    // Only the region that was not recalled is bypassed after the unfence
    set_fence(8'h00);
    sync();
    send_local(1, kept);
    expect_decision(1, 1'b1, "read after the unfence of a region still recorded");
    sync();
    send_local(2, recalled_region);
    expect_decision(2, 1'b0, "read after the unfence of a region recalled during the fence");
    sync();
    send_local(3, busy_region);
    expect_decision(3, 1'b0, "read after the unfence of a region recalled during the fence");
    quiesce();
  endtask

  // Every slice fenced at once, then the fence against CONTROL
  task automatic fence_all();
    region_t kept [$];
    region_t fresh [$];
    longint  start;

    for (int s = 0; s < NUM_SLICES; s++) begin
      kept.push_back(fresh_region(s));
      fresh.push_back(fresh_region(s));
    end
    install_all(kept);
    set_fence(8'hff);
    expect_fence(8'hff, "with every slice fenced");
    start = cycle;
    expect_all(kept, 1'b0, "read of a recorded region with every slice fenced");
    expect_all(fresh, 1'b0, "read of an unrecorded region with every slice fenced");
    cycles(40);
    foreach (fresh[i])
      if (probes_for(fresh[i], start) != 0)
        fail($sformatf("region probe from slice %0d with every slice fenced", i));
    for (int s = 0; s < NUM_SLICES; s++) begin
      sync();
      send_remote(2710 + s, fresh_region(s));
    end
    for (int s = 0; s < NUM_SLICES; s++)
      expect_grant(2710 + s, 1'b0, "remote request with every slice fenced");
    quiesce();

    set_fence(8'h00);
    set_control(2'b10);
    expect_all(kept, 1'b0, "read with no slice fenced and the filter disabled");
    set_control(2'b11);
    expect_all(kept, 1'b1, "read of a recorded region after every slice was unfenced");
    quiesce();
  endtask

  // The sustained workload with slice 3 fenced, from an empty table as in
  // the workload run
  task automatic fence_workload();
    localparam int FENCED = 3;
    real local_rate;
    real remote_rate;
    int  bypass_start [NUM_SLICES];

    start_up();
    set_fence(8'(1 << FENCED));
    fe_cmp_min  = 4;
    fe_cmp_max  = 40;
    la_copy_pct = 15;
    bypass_start = bypass_by_slice;
    sync();
    fe_auto = 1'b1;
    la_auto = 1'b1;
    measure(800, 2500, local_rate, remote_rate);
    sync();
    fe_auto = 1'b0;
    la_auto = 1'b0;
    quiesce();
    info($sformatf("workload with slice %0d fenced: %0.3f local and %0.3f remote requests per cycle",
                   FENCED, local_rate, remote_rate));
    for (int s = 0; s < NUM_SLICES; s++)
      if ((s == FENCED) != (bypass_by_slice[s] == bypass_start[s]))
        fail($sformatf("slice %0d sent %0d BYPASS decisions in the workload with slice %0d fenced", s,
                       bypass_by_slice[s] - bypass_start[s], FENCED));
    set_fence(8'h00);
    la_copy_pct = 0;
  endtask

  task automatic test_fence();
    watchdog_cycles = cycle + 40000;
    start_up();
    expect_fence(8'h00, "after the first reset");
    info("fence walk");
    fence_walk();
    info("fence mid-traffic");
    fence_mid_traffic();
    info("fence probe response");
    fence_probe_response();
    info("fence recall");
    fence_recall();
    info("fence all");
    fence_all();
    info("fence workload");
    fence_workload();
    expect_fence(8'h00, "at the end");
    check_counters("after the fence run");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Slice fence across resets
  // ===========================================================================
  task automatic test_fence_reset();
    region_t     fenced_region;
    region_t     open_region;
    region_t     list [$];
    logic [31:0] data;
    logic [1:0]  answer;
    longint      released;

    watchdog_cycles = cycle + 20000;
    start_up();
    expect_fence(8'h00, "after the first reset");

    // Reserved bits, and FENCE and CONTROL apart
    set_fence(8'h5a);
    expect_fence(8'h5a, "after a write");
    sf_ref_model::fence_start(8'ha5, cycle);
    ring_access(RING_WRITE, REG_FENCE, 32'hffff_ffa5, answer, data);
    sf_ref_model::fence_done(cycle);
    if (answer != RING_RESP_OK || data != 32'ha5)
      fail($sformatf("FENCE write of all upper ones answered %0d with %h", answer, data));
    expect_fence(8'ha5, "after a write with reserved bits set");
    check_register(REG_CONTROL, "after FENCE writes");
    set_control(2'b01);
    expect_fence(8'ha5, "after a CONTROL write");
    set_control(2'b11);
    set_fence(8'h00);

    // Ring reset alone in mid-traffic, with slice 2 fenced
    fenced_region = fresh_region(2);
    open_region   = fresh_region(3);
    list = '{fenced_region, open_region};
    install_all(list);
    set_fence(8'h04);
    la_copy_pct = 15;
    sync();
    fe_auto = 1'b1;
    la_auto = 1'b1;
    cycles(400);
    ring_send(RING_READ, REG_FENCE, '0, 0);
    repeat (2) @(posedge w_ring_clk);
    #(2.77);
    w_ring_rst_n = 1'b0;
    repeat (4) @(posedge w_ring_clk);
    #(4.13);
    w_ring_rst_n = 1'b1;

    // Core access in the first cycle after the ring reset ends
    released = cycle;
    sync();
    fe_auto = 1'b0;
    send_local(62, fenced_region);
    send_local(63, open_region);
    expect_decision(62, 1'b0, "read of the fenced slice after the ring reset");
    expect_decision(63, 1'b1, "read of a recorded region beside it after the ring reset");
    if (req_time[62] > released + 2)
      fail($sformatf("local request sent %0d cycles after the ring reset", req_time[62] - released));
    ring_rx.delete();

    // Ring access in the first ring cycle that has a credit
    expect_fence(8'h04, "after the ring reset");
    sync();
    fe_auto = 1'b1;
    cycles(300);
    sync();
    fe_auto = 1'b0;
    la_auto = 1'b0;
    quiesce();
    la_copy_pct = 0;
    wait_ring_credits("after the ring reset");

    // A FENCE write during the core reset is answered busy and does nothing
    @(posedge clk);
    #(0.29);
    rst_n = 1'b0;
    ring_access(RING_WRITE, REG_FENCE, 32'hff, answer, data);
    if (answer != RING_RESP_BUSY)
      fail("FENCE write during the core reset not answered busy");
    ring_read(REG_FENCE, data, answer);
    if (answer != RING_RESP_BUSY)
      fail("FENCE read during the core reset not answered busy");

    // First access after the core reset. The table is empty, and with FENCE
    // back at 0 the read of the formerly fenced slice sends a probe.
    send_local(7, fenced_region);
    #(0.53);
    rst_n = 1'b1;
    @(posedge clk);
    core_release = cycle;
    expect_decision(7, 1'b0, "first read after the core reset");
    if (req_time[7] != credit_first[0] + 1)
      fail($sformatf("first local request at cycle %0d, first credit at %0d", req_time[7], credit_first[0]));
    wait_probe(fenced_region, core_release);
    wait_recorded(fenced_region);
    sync();
    send_local(8, fenced_region);
    expect_decision(8, 1'b1, "read after the core reset of a region of the formerly fenced slice");
    expect_fence(8'h00, "after the core reset");

    // Writes are taken again
    set_fence(8'h80);
    expect_fence(8'h80, "after a write following the core reset");
    set_fence(8'h00);
    quiesce();
    check_counters("after the fence reset run");
    check_input_credits("at the end");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  string test_name = "latency";
  string then_name;

  // Agent settings as declared, for a test that follows another in one run
  task automatic restore_settings();
    fe_auto        = 1'b0;
    fe_slice_only  = -1;
    fe_read_pct    = 75;
    fe_dec_depth   = 8;
    fe_dec_hold    = 1'b0;
    fe_cmp_hold    = 1'b0;
    fe_cmp_min     = 4;
    fe_cmp_max     = 40;
    la_auto        = 1'b0;
    la_local_pct   = 10;
    la_snp_depth   = 4;
    la_snp_hold    = 1'b0;
    la_gnt_hold    = 1'b0;
    la_gnt_min     = 1;
    la_gnt_max     = 3;
    la_gnt_wait    = 16;
    la_gnt_gap     = 1;
    la_prsp_manual = 1'b0;
    la_prsp_min    = 4;
    la_prsp_max    = 20;
    la_copy_pct    = 0;
    sf_ref_model::settle = 32;
  endtask

  task automatic run_test(string name);
    info($sformatf("run %s", name));
    case (name)
      "latency":     test_latency();
      "workload":    test_workload();
      "same_slice":  test_same_slice();
      "races":       test_races();
      "grant_order": test_grant_order();
      "exhaust":     test_exhaust();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "ring":        test_ring();
      "errors":      test_errors();
      "lru":         test_lru();
      "stress":      test_stress();
      "fence":       test_fence();
      "fence_reset": test_fence_reset();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A second test (+then=NAME) starts from a reset of both domains after
  // the first, so the sign-off list of twelve runs can hold the fence runs.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    clear_results();
    foreach (pushed_at[t])
      pushed_at[t] = 0;
    foreach (rpushed_at[t])
      rpushed_at[t] = 0;
    sf_ref_model::reset_model();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      restore_settings();
      run_test(then_name);
    end
    finish_run();
  end

endmodule
