diff -ruN a/tb/sf_ref_model.sv b/tb/sf_ref_model.sv
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -28,6 +28,15 @@
   longint     control_event  = NEVER;
 
   // ---------------------------------------------------------------------------
+  // Fence register
+  // ---------------------------------------------------------------------------
+  // A slice's fence event is the cycle at which the write that last changed
+  // its bit was answered, and lies far ahead while that write is in flight.
+  logic [7:0] fence          = '0;
+  logic [7:0] fence_changing = '0;
+  longint     fence_event [NUM_SLICES];
+
+  // ---------------------------------------------------------------------------
   // Counters
   // ---------------------------------------------------------------------------
   int unsigned count_bypass      = 0;
@@ -255,6 +264,10 @@
     control           = 2'b11;
     control_before    = 2'b11;
     control_event     = NEVER;
+    fence             = '0;
+    fence_changing    = '0;
+    for (int s = 0; s < NUM_SLICES; s++)
+      fence_event[s] = NEVER;
     count_bypass      = 0;
     count_snoop       = 0;
     count_probe       = 0;
@@ -268,6 +281,14 @@
   // ===========================================================================
   // Queries
   // ===========================================================================
+  function automatic bit filter_on(int slice);
+    return control[0] && !fence[slice];
+  endfunction
+
+  function automatic bit install_on(int slice);
+    return control[1] && !fence[slice];
+  endfunction
+
   function automatic bit possibly_recorded(region_t region, longint from);
     touch(region);
     if (regions[region].recorded || regions[region].install_pending > 0)
@@ -395,7 +416,7 @@
                      tag, slice, region[2:0]));
 
     // Expected verdict where the model is certain
-    steady = settled(region, from);
+    steady = settled(region, from) && fence_event[slice] < arrived;
     hit    = regions[region].recorded && !lookup_fault[index];
     busy_before = 0;
     recent_free = 0;
@@ -410,7 +431,7 @@
       expect_verdict = 0;
     else if (steady) begin
       if (!hit || regions[region].recall_open > 0 || regions[region].probe_open > 0 ||
-          !control[0] || busy_before >= TRACKER_DEPTH)
+          !filter_on(slice) || busy_before >= TRACKER_DEPTH)
         expect_verdict = 0;
       else if (trk_count[slice] + recent_free + slice_pending[slice] - 1 < TRACKER_DEPTH)
         expect_verdict = 1;
@@ -431,6 +452,8 @@
         fail($sformatf("BYPASS for tag %0d to region %h, which is not recorded", tag, region));
       if (!control[0] && control_event + settle < arrived)
         fail($sformatf("BYPASS for tag %0d with the filter disabled", tag));
+      if (fence[slice] && fence_event[slice] < arrived)
+        fail($sformatf("BYPASS for tag %0d from fenced slice %0d", tag, slice));
       if (regions[region].granted_open > 0)
         fail($sformatf("BYPASS for tag %0d to region %h while a grant for it is not freed",
                        tag, region));
@@ -467,7 +490,8 @@
     if (verdict || !is_read)
       probe_kind = PROBE_NEVER;
     else if (steady) begin
-      if (hit || regions[region].recall_open > 0 || regions[region].probe_open > 0 || !control[1])
+      if (hit || regions[region].recall_open > 0 || regions[region].probe_open > 0 ||
+          !install_on(slice))
         probe_kind = PROBE_NEVER;
       else if (probe_exact && no_snoop_stall && entries_free)
         probe_kind = PROBE_MUST;
@@ -723,6 +747,8 @@
       reads[chosen].used = 1'b1;
     if (!control[1] && control_event + settle < arrived_min)
       fail($sformatf("region probe for region %h with installs disabled", region));
+    if (fence[slice] && fence_event[slice] < arrived_min)
+      fail($sformatf("region probe for region %h from fenced slice %0d", region, slice));
 
     // Remote requests that the probe may have met
     tangled = -1;
@@ -764,6 +790,7 @@
     int       entry;
     region_t  region;
     install_t pending;
+    bit       fence_moved;
     slice = int'(data[2:0]);
     entry = int'(data[5:3]);
     if (!prb_open[slice][entry]) begin
@@ -782,10 +809,15 @@
     // Installs disabled when the answer arrives: nothing is recorded
     if (!control[1])
       return;
+    // Likewise in a fenced slice. An answer that arrives while a write to
+    // its slice's bit is in flight may be taken on either side of it.
+    fence_moved = fence_event[slice] >= now;
+    if (fence[slice] && !fence_moved)
+      return;
     pending.region  = region;
     pending.set     = set_index(region);
     pending.arrived = now;
-    pending.cancel  = prb_cancel[slice][entry];
+    pending.cancel  = fence_moved ? CANCEL_UNKNOWN : prb_cancel[slice][entry];
     pending.remote  = prb_remote[slice][entry];
     installs.push_back(pending);
     regions[region].install_pending++;
@@ -802,8 +834,13 @@
     int      free_ways;
     region_t victim;
     touch(region);
-    if (regions[region].recorded)
+    // In a fuzzy set the slice may have evicted the region already and now
+    // records it again
+    if (regions[region].recorded) begin
+      if (fuzzy[index])
+        count_install_max++;
       return;
+    end
     for (int w = 0; w < WAYS; w++)
       if (way_state[index][w] == WAY_RECALLING && way_region[index][w] == region)
         fuzzy[index] = 1'b1;
@@ -969,6 +1006,29 @@
   endfunction
 
   // ===========================================================================
+  // Fence register writes
+  // ===========================================================================
+  // Answers still waiting in a slice whose bit changes may be taken on
+  // either side of the change.
+  function automatic void fence_start(logic [7:0] value, longint now);
+    fence_changing = fence ^ value;
+    fence          = value;
+    for (int s = 0; s < NUM_SLICES; s++)
+      if (fence_changing[s])
+        fence_event[s] = 64'sd1 << 60;
+    foreach (installs[i])
+      if (fence_changing[installs[i].region[2:0]] && installs[i].cancel != CANCEL_CERTAIN)
+        installs[i].cancel = CANCEL_UNKNOWN;
+  endfunction
+
+  function automatic void fence_done(longint now);
+    for (int s = 0; s < NUM_SLICES; s++)
+      if (fence_changing[s])
+        fence_event[s] = now;
+    fence_changing = '0;
+  endfunction
+
+  // ===========================================================================
   // Counters
   // ===========================================================================
   function automatic void counter_range(logic [7:0] number, output longint low, output longint high);
@@ -976,6 +1036,7 @@
     high = 0;
     case (number)
       REG_CONTROL:        begin low = control;           high = control;           end
+      REG_FENCE:          begin low = fence;             high = fence;             end
       REG_BYPASS_COUNT:   begin low = count_bypass;      high = count_bypass;      end
       REG_SNOOP_COUNT:    begin low = count_snoop;       high = count_snoop;       end
       REG_PROBE_COUNT:    begin low = count_probe;       high = count_probe;       end
diff -ruN a/tb/sf_tb.sv b/tb/sf_tb.sv
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -253,6 +253,12 @@
     if (judge && rst_n && n_prsp_valid)
       responses.push_back('{int'(n_prsp_data[2:0]), int'(n_prsp_data[5:3]), n_prsp_data[6], cycle});
 
+  int bypass_by_slice [NUM_SLICES];
+
+  always @(posedge clk)
+    if (judge && rst_n && s_dec_valid && s_dec_data[0])
+      bypass_by_slice[s_dec_data[3:1]]++;
+
   task automatic cycles(int count);
     repeat (count) @(posedge clk);
   endtask
@@ -2343,20 +2349,491 @@
   endtask
 
   // ===========================================================================
+  // Slice fence
+  // ===========================================================================
+  task automatic set_fence(logic [7:0] value);
+    logic [31:0] data;
+    logic [1:0]  answer;
+    sf_ref_model::fence_start(value, cycle);
+    ring_access(RING_WRITE, REG_FENCE, {24'($urandom), value}, answer, data);
+    sf_ref_model::fence_done(cycle);
+    if (answer != RING_RESP_OK || data != {24'h0, value})
+      fail($sformatf("FENCE write of %h answered %0d with %h", value, answer, data));
+  endtask
+
+  task automatic expect_fence(logic [7:0] value, string what);
+    logic [31:0] data;
+    logic [1:0]  answer;
+    ring_read(REG_FENCE, data, answer);
+    if (answer != RING_RESP_OK || data != {24'h0, value})
+      fail($sformatf("%s: FENCE reads %h with answer %0d, expected %h", what, data, answer, value));
+  endtask
+
+  task automatic wait_entries_free(int slice, int entries[$], string what);
+    longint start;
+    int     busy;
+    start = cycle;
+    do begin
+      @(posedge clk);
+      busy = 0;
+      foreach (entries[i])
+        busy += sf_ref_model::trk_busy[slice][entries[i]];
+    end while (busy > 0 && cycle - start < 400);
+    if (busy > 0)
+      fail($sformatf("%s: %0d BYPASS reads of slice %0d never completed", what, busy, slice));
+  endtask
+
+  // Each slice fenced alone, one after the other
+  task automatic fence_walk();
+    region_t kept [$];
+    region_t fresh;
+    bit      verdicts [$];
+    int      entries [$];
+    longint  start;
+
+    for (int s = 0; s < NUM_SLICES; s++)
+      kept.push_back(fresh_region(s));
+    install_all(kept);
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      set_fence(8'(1 << s));
+      read_all(kept, verdicts, entries);
+      foreach (kept[k])
+        if (verdicts[k] != (k != s))
+          fail($sformatf("slice %0d fenced: read of a recorded region in slice %0d got %s", s, k,
+                         verdict_name(verdicts[k])));
+      fresh = fresh_region(s);
+      start = cycle;
+      sync();
+      send_local(0, fresh);
+      expect_decision(0, 1'b0, "read of an unrecorded region in a fenced slice");
+      cycles(40);
+      if (probes_for(fresh, start) != 0)
+        fail($sformatf("region probe from fenced slice %0d", s));
+    end
+    set_fence(8'h00);
+    expect_all(kept, 1'b1, "read of a recorded region after the walk");
+    quiesce();
+  endtask
+
+  // Slice 4 is fenced under workload traffic while four BYPASS reads of its
+  // own are held. Workload tags stay below 48, so the test uses 48 to 63.
+  task automatic fence_mid_traffic();
+    localparam int FENCED = 4;
+    region_t kept [NUM_SLICES];
+    region_t list [$];
+    region_t fresh;
+    int      entries [$];
+    int      bypass_start [NUM_SLICES];
+    longint  start;
+
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      kept[s] = fresh_region(s);
+      list.push_back(kept[s]);
+    end
+    install_all(list);
+    la_copy_pct = 15;
+    sync();
+    fe_auto = 1'b1;
+    la_auto = 1'b1;
+    cycles(400);
+
+    // Reads held in flight across the write
+    sync();
+    fe_cmp_hold = 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      sync();
+      send_local(48 + i, kept[FENCED]);
+    end
+    for (int i = 0; i < 4; i++) begin
+      expect_decision(48 + i, 1'b1, "read of a recorded region before the fence");
+      entries.push_back(dec_entry[48 + i]);
+    end
+    set_fence(8'(1 << FENCED));
+
+    // The first read behind the write's response already snoops
+    sync();
+    send_local(52, kept[FENCED]);
+    expect_decision(52, 1'b0, "first read of the fenced slice after the write's response");
+
+    // The held reads complete as usual
+    sync();
+    release_completions();
+    fe_cmp_hold = 1'b0;
+    wait_entries_free(FENCED, entries, "fence in mid-traffic");
+    cycles(100);
+
+    // The other seven bypass, the fenced slice snoops and sends no probe
+    fresh = fresh_region(FENCED);
+    start = cycle;
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      sync();
+      send_local(53 + s, kept[s]);
+    end
+    sync();
+    send_local(61, fresh);
+    for (int s = 0; s < NUM_SLICES; s++)
+      expect_decision(53 + s, s != FENCED, "read of a recorded region beside a fenced slice");
+    expect_decision(61, 1'b0, "read of an unrecorded region in a fenced slice");
+    cycles(40);
+    if (probes_for(fresh, start) != 0)
+      fail("region probe from the slice fenced in mid-traffic");
+
+    // Traffic goes on
+    bypass_start = bypass_by_slice;
+    cycles(600);
+    for (int s = 0; s < NUM_SLICES; s++)
+      if ((s == FENCED) != (bypass_by_slice[s] == bypass_start[s]))
+        fail($sformatf("slice %0d sent %0d BYPASS decisions while slice %0d was fenced", s,
+                       bypass_by_slice[s] - bypass_start[s], FENCED));
+    sync();
+    fe_auto = 1'b0;
+    la_auto = 1'b0;
+    quiesce();
+
+    // The first read behind the unfence bypasses again
+    set_fence(8'h00);
+    sync();
+    send_local(48, kept[FENCED]);
+    expect_decision(48, 1'b1, "first read of the slice after the unfence");
+    quiesce();
+    la_copy_pct = 0;
+  endtask
+
+  // Probes of slices 6 and 5 are held open while slice 6 alone is fenced
+  task automatic fence_probe_response();
+    region_t fenced_region;
+    region_t open_region;
+    probe_t  probe;
+    longint  start;
+
+    fenced_region = fresh_region(6);
+    open_region   = fresh_region(5);
+    la_prsp_manual = 1'b1;
+    start = cycle;
+    sync();
+    send_local(0, fenced_region);
+    sync();
+    send_local(1, open_region);
+    expect_decision(0, 1'b0, "read of an unrecorded region");
+    expect_decision(1, 1'b0, "read of an unrecorded region");
+    wait_probe(fenced_region, start);
+    wait_probe(open_region, start);
+    set_fence(8'h40);
+
+    sync();
+    while (held_probes.size() > 0) begin
+      probe = held_probes.pop_front();
+      send_response(int'(probe.region[2:0]), probe.entry, 1'b0);
+    end
+    la_prsp_manual = 1'b0;
+    cycles(60);
+    check_register(REG_INSTALL_COUNT, "after an answer to a fenced slice");
+    check_register(REG_PROTOCOL_COUNT, "after an answer to a fenced slice");
+    sync();
+    send_local(2, open_region);
+    expect_decision(2, 1'b1, "read of a region answered beside a fenced slice");
+
+    // Nothing was recorded, and the probe entry is free again
+    set_fence(8'h00);
+    start = cycle;
+    sync();
+    send_local(3, fenced_region);
+    expect_decision(3, 1'b0, "read of a region answered while its slice was fenced");
+    wait_probe(fenced_region, start);
+    wait_recorded(fenced_region);
+    sync();
+    send_local(4, fenced_region);
+    expect_decision(4, 1'b1, "read of the region once answered after the unfence");
+    quiesce();
+  endtask
+
+  // Slice 2 is fenced with a BYPASS of its own in flight, and three of its
+  // regions meet remote requests
+  task automatic fence_recall();
+    region_t recalled_region;
+    region_t busy_region;
+    region_t kept;
+    region_t list [$];
+    bit      recalled;
+
+    recalled_region = fresh_region(2);
+    busy_region     = fresh_region(2);
+    kept            = fresh_region(2);
+    list = '{recalled_region, busy_region, kept};
+    install_all(list);
+    fe_cmp_hold = 1'b1;
+    sync();
+    send_local(0, busy_region);
+    expect_decision(0, 1'b1, "read of a recorded region before the fence");
+    set_fence(8'h04);
+
+    sync();
+    send_remote(2700, recalled_region);
+    expect_grant(2700, 1'b1, "remote request to a region recorded in a fenced slice");
+    sync();
+    send_remote(2701, fresh_region(2));
+    expect_grant(2701, 1'b0, "remote request to an unrecorded region in a fenced slice");
+    sync();
+    send_remote(2702, busy_region);
+    cycles(60);
+    if (granted(2702))
+      fail("grant left while a BYPASS of the fenced slice was in flight");
+    sync();
+    release_completions();
+    fe_cmp_hold = 1'b0;
+    wait_grant(2702, recalled);
+    if (!recalled)
+      fail("grant after a BYPASS of the fenced slice has recalled 0");
+    quiesce();
+
+    // Only the region that was not recalled is bypassed after the unfence
+    set_fence(8'h00);
+    sync();
+    send_local(1, kept);
+    expect_decision(1, 1'b1, "read after the unfence of a region still recorded");
+    sync();
+    send_local(2, recalled_region);
+    expect_decision(2, 1'b0, "read after the unfence of a region recalled during the fence");
+    sync();
+    send_local(3, busy_region);
+    expect_decision(3, 1'b0, "read after the unfence of a region recalled during the fence");
+    quiesce();
+  endtask
+
+  // Every slice fenced at once, then the fence against CONTROL
+  task automatic fence_all();
+    region_t kept [$];
+    region_t fresh [$];
+    longint  start;
+
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      kept.push_back(fresh_region(s));
+      fresh.push_back(fresh_region(s));
+    end
+    install_all(kept);
+    set_fence(8'hff);
+    expect_fence(8'hff, "with every slice fenced");
+    start = cycle;
+    expect_all(kept, 1'b0, "read of a recorded region with every slice fenced");
+    expect_all(fresh, 1'b0, "read of an unrecorded region with every slice fenced");
+    cycles(40);
+    foreach (fresh[i])
+      if (probes_for(fresh[i], start) != 0)
+        fail($sformatf("region probe from slice %0d with every slice fenced", i));
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      sync();
+      send_remote(2710 + s, fresh_region(s));
+    end
+    for (int s = 0; s < NUM_SLICES; s++)
+      expect_grant(2710 + s, 1'b0, "remote request with every slice fenced");
+    quiesce();
+
+    set_fence(8'h00);
+    set_control(2'b10);
+    expect_all(kept, 1'b0, "read with no slice fenced and the filter disabled");
+    set_control(2'b11);
+    expect_all(kept, 1'b1, "read of a recorded region after every slice was unfenced");
+    quiesce();
+  endtask
+
+  // The sustained workload with slice 3 fenced, from an empty table as in
+  // the workload run
+  task automatic fence_workload();
+    localparam int FENCED = 3;
+    real local_rate;
+    real remote_rate;
+    int  bypass_start [NUM_SLICES];
+
+    start_up();
+    set_fence(8'(1 << FENCED));
+    fe_cmp_min  = 4;
+    fe_cmp_max  = 40;
+    la_copy_pct = 15;
+    bypass_start = bypass_by_slice;
+    sync();
+    fe_auto = 1'b1;
+    la_auto = 1'b1;
+    measure(800, 2500, local_rate, remote_rate);
+    sync();
+    fe_auto = 1'b0;
+    la_auto = 1'b0;
+    quiesce();
+    info($sformatf("workload with slice %0d fenced: %0.3f local and %0.3f remote requests per cycle",
+                   FENCED, local_rate, remote_rate));
+    for (int s = 0; s < NUM_SLICES; s++)
+      if ((s == FENCED) != (bypass_by_slice[s] == bypass_start[s]))
+        fail($sformatf("slice %0d sent %0d BYPASS decisions in the workload with slice %0d fenced", s,
+                       bypass_by_slice[s] - bypass_start[s], FENCED));
+    set_fence(8'h00);
+    la_copy_pct = 0;
+  endtask
+
+  task automatic test_fence();
+    watchdog_cycles = cycle + 40000;
+    start_up();
+    expect_fence(8'h00, "after the first reset");
+    info("fence walk");
+    fence_walk();
+    info("fence mid-traffic");
+    fence_mid_traffic();
+    info("fence probe response");
+    fence_probe_response();
+    info("fence recall");
+    fence_recall();
+    info("fence all");
+    fence_all();
+    info("fence workload");
+    fence_workload();
+    expect_fence(8'h00, "at the end");
+    check_counters("after the fence run");
+    check_input_credits("at the end");
+  endtask
+
+  // ===========================================================================
+  // Slice fence across resets
+  // ===========================================================================
+  task automatic test_fence_reset();
+    region_t     fenced_region;
+    region_t     open_region;
+    region_t     list [$];
+    logic [31:0] data;
+    logic [1:0]  answer;
+    longint      released;
+
+    watchdog_cycles = cycle + 20000;
+    start_up();
+    expect_fence(8'h00, "after the first reset");
+
+    // Reserved bits, and FENCE and CONTROL apart
+    set_fence(8'h5a);
+    expect_fence(8'h5a, "after a write");
+    sf_ref_model::fence_start(8'ha5, cycle);
+    ring_access(RING_WRITE, REG_FENCE, 32'hffff_ffa5, answer, data);
+    sf_ref_model::fence_done(cycle);
+    if (answer != RING_RESP_OK || data != 32'ha5)
+      fail($sformatf("FENCE write of all upper ones answered %0d with %h", answer, data));
+    expect_fence(8'ha5, "after a write with reserved bits set");
+    check_register(REG_CONTROL, "after FENCE writes");
+    set_control(2'b01);
+    expect_fence(8'ha5, "after a CONTROL write");
+    set_control(2'b11);
+    set_fence(8'h00);
+
+    // Ring reset alone in mid-traffic, with slice 2 fenced
+    fenced_region = fresh_region(2);
+    open_region   = fresh_region(3);
+    list = '{fenced_region, open_region};
+    install_all(list);
+    set_fence(8'h04);
+    la_copy_pct = 15;
+    sync();
+    fe_auto = 1'b1;
+    la_auto = 1'b1;
+    cycles(400);
+    ring_send(RING_READ, REG_FENCE, '0, 0);
+    repeat (2) @(posedge w_ring_clk);
+    #(2.77);
+    w_ring_rst_n = 1'b0;
+    repeat (4) @(posedge w_ring_clk);
+    #(4.13);
+    w_ring_rst_n = 1'b1;
+
+    // Core access in the first cycle after the ring reset ends
+    released = cycle;
+    sync();
+    fe_auto = 1'b0;
+    send_local(62, fenced_region);
+    send_local(63, open_region);
+    expect_decision(62, 1'b0, "read of the fenced slice after the ring reset");
+    expect_decision(63, 1'b1, "read of a recorded region beside it after the ring reset");
+    if (req_time[62] > released + 2)
+      fail($sformatf("local request sent %0d cycles after the ring reset", req_time[62] - released));
+    ring_rx.delete();
+
+    // Ring access in the first ring cycle that has a credit
+    expect_fence(8'h04, "after the ring reset");
+    sync();
+    fe_auto = 1'b1;
+    cycles(300);
+    sync();
+    fe_auto = 1'b0;
+    la_auto = 1'b0;
+    quiesce();
+    la_copy_pct = 0;
+    wait_ring_credits("after the ring reset");
+
+    // A FENCE write during the core reset is answered busy and does nothing
+    @(posedge clk);
+    #(0.29);
+    rst_n = 1'b0;
+    ring_access(RING_WRITE, REG_FENCE, 32'hff, answer, data);
+    if (answer != RING_RESP_BUSY)
+      fail("FENCE write during the core reset not answered busy");
+    ring_read(REG_FENCE, data, answer);
+    if (answer != RING_RESP_BUSY)
+      fail("FENCE read during the core reset not answered busy");
+
+    // First access after the core reset. The table is empty, and with FENCE
+    // back at 0 the read of the formerly fenced slice sends a probe.
+    send_local(7, fenced_region);
+    #(0.53);
+    rst_n = 1'b1;
+    @(posedge clk);
+    core_release = cycle;
+    expect_decision(7, 1'b0, "first read after the core reset");
+    if (req_time[7] != credit_first[0] + 1)
+      fail($sformatf("first local request at cycle %0d, first credit at %0d", req_time[7], credit_first[0]));
+    wait_probe(fenced_region, core_release);
+    wait_recorded(fenced_region);
+    sync();
+    send_local(8, fenced_region);
+    expect_decision(8, 1'b1, "read after the core reset of a region of the formerly fenced slice");
+    expect_fence(8'h00, "after the core reset");
+
+    // Writes are taken again
+    set_fence(8'h80);
+    expect_fence(8'h80, "after a write following the core reset");
+    set_fence(8'h00);
+    quiesce();
+    check_counters("after the fence reset run");
+    check_input_credits("at the end");
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   string test_name = "latency";
+  string then_name;
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    clear_results();
-    foreach (pushed_at[t])
-      pushed_at[t] = 0;
-    foreach (rpushed_at[t])
-      rpushed_at[t] = 0;
-    sf_ref_model::reset_model();
-    info($sformatf("run %s", test_name));
-    case (test_name)
+  // Agent settings as declared, for a test that follows another in one run
+  task automatic restore_settings();
+    fe_auto        = 1'b0;
+    fe_slice_only  = -1;
+    fe_read_pct    = 75;
+    fe_dec_depth   = 8;
+    fe_dec_hold    = 1'b0;
+    fe_cmp_hold    = 1'b0;
+    fe_cmp_min     = 4;
+    fe_cmp_max     = 40;
+    la_auto        = 1'b0;
+    la_local_pct   = 10;
+    la_snp_depth   = 4;
+    la_snp_hold    = 1'b0;
+    la_gnt_hold    = 1'b0;
+    la_gnt_min     = 1;
+    la_gnt_max     = 3;
+    la_gnt_wait    = 16;
+    la_gnt_gap     = 1;
+    la_prsp_manual = 1'b0;
+    la_prsp_min    = 4;
+    la_prsp_max    = 20;
+    la_copy_pct    = 0;
+    sf_ref_model::settle = 32;
+  endtask
+
+  task automatic run_test(string name);
+    info($sformatf("run %s", name));
+    case (name)
       "latency":     test_latency();
       "workload":    test_workload();
       "same_slice":  test_same_slice();
@@ -2369,8 +2846,27 @@
       "errors":      test_errors();
       "lru":         test_lru();
       "stress":      test_stress();
-      default:       fail($sformatf("unknown test %s", test_name));
+      "fence":       test_fence();
+      "fence_reset": test_fence_reset();
+      default:       fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // A second test (+then=NAME) starts from a reset of both domains after
+  // the first, so the sign-off list of twelve runs can hold the fence runs.
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    clear_results();
+    foreach (pushed_at[t])
+      pushed_at[t] = 0;
+    foreach (rpushed_at[t])
+      rpushed_at[t] = 0;
+    sf_ref_model::reset_model();
+    run_test(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      restore_settings();
+      run_test(then_name);
+    end
     finish_run();
   end
 
diff -ruN a/scripts/run_bench.sh b/scripts/run_bench.sh
--- a/scripts/run_bench.sh
+++ b/scripts/run_bench.sh
@@ -5,7 +5,7 @@
 set -euo pipefail
 
 out=${1:-build/bench_rtl}
-runs=(latency workload same_slice races grant_order exhaust core_reset ring_reset ring errors lru stress)
+runs=(latency workload same_slice races grant_order exhaust core_reset ring_reset ring errors lru stress fence fence_reset)
 
 # Build
 rtl=$(python3 -c 'import json; d=json.load(open("designs/sf_top.json")); print(" ".join(d["files"]))')
diff -ruN a/designs/sf_top.json b/designs/sf_top.json
--- a/designs/sf_top.json
+++ b/designs/sf_top.json
@@ -72,14 +72,14 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=latency",
+      "+test=latency +then=fence",
       "+test=workload",
       "+test=same_slice",
       "+test=races",
       "+test=grant_order",
       "+test=exhaust",
       "+test=core_reset",
-      "+test=ring_reset",
+      "+test=ring_reset +then=fence_reset",
       "+test=ring",
       "+test=errors",
       "+test=lru",
