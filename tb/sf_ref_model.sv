// =============================================================================
// sf_ref_model.sv : reference model and scoreboard at the pins
// =============================================================================

package sf_ref_model;

  import sf_pkg::*;
  import sf_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  // An event seen at the pins (a response, a release, a completion) reaches
  // every lookup of its slice within settle cycles. A verdict is predicted
  // only when nothing that bears on it happened within settle cycles of the
  // request, and either outcome is accepted otherwise.
  int settle      = 32;
  bit exact       = 1'b1;     // predicted verdicts are checked
  bit probe_exact = 1'b1;     // predicted probes are checked

  localparam int TABLE_SETS = NUM_SLICES * SETS;

  // ---------------------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------------------
  logic [1:0] control        = 2'b11;
  logic [1:0] control_before = 2'b11;
  longint     control_event  = NEVER;

  // ---------------------------------------------------------------------------
  // Fence register
  // ---------------------------------------------------------------------------
  // A slice's fence event is the cycle at which the write that last changed
  // its bit was answered, and lies far ahead while that write is in flight.
  logic [7:0] fence          = '0;
  logic [7:0] fence_changing = '0;
  longint     fence_event [NUM_SLICES];

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  int unsigned count_bypass      = 0;
  int unsigned count_snoop       = 0;
  int unsigned count_probe       = 0;
  int unsigned count_install_min = 0;
  int unsigned count_install_max = 0;
  int unsigned count_recall      = 0;
  int unsigned count_protocol    = 0;
  int unsigned count_parity      = 0;

  // Checking density
  int unsigned predicted_verdicts = 0;
  int unsigned predicted_probes   = 0;

  // ---------------------------------------------------------------------------
  // Regions
  // ---------------------------------------------------------------------------
  typedef struct {
    bit     recorded;
    bit     ever_recorded;
    longint rec_since;
    longint rec_until;
    longint last_event;
    int     reads_pending;
    int     remote_pending;
    int     recall_open;
    int     granted_open;
    int     probe_open;
    int     install_pending;
    longint last_probe_seen;
    longint last_probe_close;
    longint last_release;
    longint last_release_grant;
  } region_state_t;

  region_state_t regions [region_t];

  function automatic void touch(region_t region);
    region_state_t fresh;
    if (regions.exists(region))
      return;
    fresh.recorded           = 1'b0;
    fresh.ever_recorded      = 1'b0;
    fresh.rec_since          = NEVER;
    fresh.rec_until          = NEVER;
    fresh.last_event         = NEVER;
    fresh.reads_pending      = 0;
    fresh.remote_pending     = 0;
    fresh.recall_open        = 0;
    fresh.granted_open       = 0;
    fresh.probe_open         = 0;
    fresh.install_pending    = 0;
    fresh.last_probe_seen    = NEVER;
    fresh.last_probe_close   = NEVER;
    fresh.last_release       = NEVER;
    fresh.last_release_grant = NEVER;
    regions[region] = fresh;
  endfunction

  function automatic int set_index(region_t region);
    return int'(region[2:0]) * SETS + int'(region[10:3]);
  endfunction

  // ---------------------------------------------------------------------------
  // Table, pseudo-LRU and ambiguity marks
  // ---------------------------------------------------------------------------
  localparam int WAY_INVALID   = 0;
  localparam int WAY_RECORDED  = 1;
  localparam int WAY_RECALLING = 2;

  region_t    way_region  [TABLE_SETS][WAYS];
  int         way_state   [TABLE_SETS][WAYS];
  int         way_recall  [TABLE_SETS][WAYS];   // remote that recalls the way
  logic [6:0] tree        [TABLE_SETS];
  bit         position_fuzzy [TABLE_SETS];      // way positions may differ
  bit         fuzzy          [TABLE_SETS];      // contents may differ
  int         installs_waiting [TABLE_SETS];
  longint     set_release    [TABLE_SETS];
  bit         lookup_fault   [TABLE_SETS];      // parity error injected

  function automatic int tree_way(logic [6:0] bits);
    int half;
    int pair;
    half = bits[0];
    pair = 2 * half + int'(bits[1 + half]);
    return 2 * pair + int'(bits[3 + pair]);
  endfunction

  function automatic logic [6:0] tree_touch(logic [6:0] bits, int way);
    logic [2:0] w;
    w = 3'(way);
    bits[0]                = ~w[2];
    bits[1 + int'(w[2])]   = ~w[1];
    bits[3 + int'(w[2:1])] = ~w[0];
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------
  bit      trk_busy   [NUM_SLICES][64];
  region_t trk_region [NUM_SLICES][64];
  longint  trk_time   [NUM_SLICES][64];
  longint  trk_free   [NUM_SLICES][64];
  int      trk_count  [NUM_SLICES];

  typedef struct {
    region_t region;
    longint  decided;
    longint  completed;
  } bypass_done_t;
  bypass_done_t bypass_done[$];

  // ---------------------------------------------------------------------------
  // Region probes
  // ---------------------------------------------------------------------------
  localparam int CANCEL_NONE    = 0;
  localparam int CANCEL_CERTAIN = 1;
  localparam int CANCEL_UNKNOWN = 2;

  bit      prb_open   [NUM_SLICES][PROBE_DEPTH];
  region_t prb_region [NUM_SLICES][PROBE_DEPTH];
  int      prb_cancel [NUM_SLICES][PROBE_DEPTH];
  int      prb_remote [NUM_SLICES][PROBE_DEPTH];
  int      prb_count  [NUM_SLICES];
  longint  slice_probe_times    [NUM_SLICES][$];
  longint  slice_response_times [NUM_SLICES][$];

  typedef struct {
    region_t region;
    int      set;
    longint  arrived;
    int      cancel;
    int      remote;
  } install_t;
  install_t installs[$];

  // ---------------------------------------------------------------------------
  // Local requests
  // ---------------------------------------------------------------------------
  localparam int PROBE_NEVER = 0;
  localparam int PROBE_MAY   = 1;
  localparam int PROBE_MUST  = 2;

  bit          loc_valid [64];
  logic [47:0] loc_addr  [64];
  logic [1:0]  loc_op    [64];
  longint      loc_time  [64];
  int          slice_pending [NUM_SLICES];

  typedef struct {
    region_t region;
    int      tag;
    longint  arrived;
    longint  decided;      // NEVER while pending
    int      kind;
    bit      used;
  } read_t;
  read_t reads[$];

  // ---------------------------------------------------------------------------
  // Remote requests and grants
  // ---------------------------------------------------------------------------
  typedef struct {
    region_t region;
    int      remote_tag;
    longint  arrived;
    longint  granted_at;
    longint  released_at;
    bit      granted;
    bit      released;
    bit      recalled;
    bit      bit_usable;   // recalled bit can decide an install race
    bit      removed;      // found the region recorded, so no probe was open
  } remote_rec_t;

  remote_rec_t remotes [int];
  int          remote_by_tag [4096];
  int          next_remote = 0;
  int          grant_fifo[$];
  int          gnt_pulses  = 0;

  // ===========================================================================
  // Reset
  // ===========================================================================
  function automatic void reset_model();
    regions.delete();
    for (int i = 0; i < TABLE_SETS; i++) begin
      for (int w = 0; w < WAYS; w++) begin
        way_state[i][w]  = WAY_INVALID;
        way_region[i][w] = '0;
        way_recall[i][w] = -1;
      end
      tree[i]             = '0;
      position_fuzzy[i]   = 1'b0;
      fuzzy[i]            = 1'b0;
      installs_waiting[i] = 0;
      set_release[i]      = NEVER;
      lookup_fault[i]     = 1'b0;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int e = 0; e < 64; e++) begin
        trk_busy[s][e] = 1'b0;
        trk_free[s][e] = NEVER;
      end
      for (int p = 0; p < PROBE_DEPTH; p++)
        prb_open[s][p] = 1'b0;
      trk_count[s]           = 0;
      prb_count[s]           = 0;
      slice_pending[s]       = 0;
      slice_probe_times[s].delete();
      slice_response_times[s].delete();
    end
    for (int t = 0; t < 64; t++)
      loc_valid[t] = 1'b0;
    for (int t = 0; t < 4096; t++)
      remote_by_tag[t] = -1;
    bypass_done.delete();
    installs.delete();
    reads.delete();
    remotes.delete();
    grant_fifo.delete();
    gnt_pulses        = 0;
    control           = 2'b11;
    control_before    = 2'b11;
    control_event     = NEVER;
    fence             = '0;
    fence_changing    = '0;
    for (int s = 0; s < NUM_SLICES; s++)
      fence_event[s] = NEVER;
    count_bypass      = 0;
    count_snoop       = 0;
    count_probe       = 0;
    count_install_min = 0;
    count_install_max = 0;
    count_recall      = 0;
    count_protocol    = 0;
    count_parity      = 0;
  endfunction

  // ===========================================================================
  // Queries
  // ===========================================================================
  function automatic bit filter_on(int slice);
    return control[0] && !fence[slice];
  endfunction

  function automatic bit install_on(int slice);
    return control[1] && !fence[slice];
  endfunction

  function automatic bit possibly_recorded(region_t region, longint from);
    touch(region);
    if (regions[region].recorded || regions[region].install_pending > 0)
      return 1'b1;
    if (regions[region].rec_until + settle >= from)
      return 1'b1;
    if (fuzzy[set_index(region)] && regions[region].ever_recorded)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit settled(region_t region, longint from);
    int index;
    index = set_index(region);
    touch(region);
    return exact && !fuzzy[index] && installs_waiting[index] == 0 &&
           regions[region].last_event < from && regions[region].remote_pending == 0 &&
           control_event < from;
  endfunction

  // A region that a remote request may take without racing a probe or an
  // install that the pins cannot order. Reads of a recorded region may
  // race it, since their verdicts show the order.
  function automatic bit remote_safe(region_t region, longint now);
    touch(region);
    if (regions[region].remote_pending > 0 || regions[region].recall_open > 0 ||
        regions[region].install_pending > 0 || regions[region].probe_open > 0 ||
        fuzzy[set_index(region)])
      return 1'b0;
    if (regions[region].recorded)
      return regions[region].rec_since + settle < now;
    return regions[region].reads_pending == 0 && regions[region].last_event + settle < now;
  endfunction

  function automatic bit region_recorded(region_t region);
    touch(region);
    return regions[region].recorded;
  endfunction

  function automatic bit install_busy(region_t region);
    touch(region);
    return regions[region].probe_open > 0 || regions[region].install_pending > 0;
  endfunction

  function automatic bit recall_busy(region_t region);
    touch(region);
    return regions[region].remote_pending > 0 || regions[region].recall_open > 0;
  endfunction

  function automatic bit quiet();
    int open_probes;
    open_probes = 0;
    for (int s = 0; s < NUM_SLICES; s++)
      open_probes += prb_count[s];
    return installs.size() == 0 && open_probes == 0;
  endfunction

  // ===========================================================================
  // Local request and decision
  // ===========================================================================
  function automatic void on_local(logic [95:0] data, longint now);
    int      tag;
    region_t region;
    read_t   entry;
    tag    = int'(data[53:48]);
    region = data[47:12];
    if (loc_valid[tag]) begin
      fail($sformatf("testbench sent tag %0d twice", tag));
      return;
    end
    touch(region);
    loc_valid[tag] = 1'b1;
    loc_addr[tag]  = data[47:0];
    loc_op[tag]    = data[55:54];
    loc_time[tag]  = now;
    slice_pending[region[2:0]]++;
    regions[region].reads_pending++;
    if (data[55:54] == OP_READ) begin
      entry.region  = region;
      entry.tag     = tag;
      entry.arrived = now;
      entry.decided = NEVER;
      entry.kind    = PROBE_MAY;
      entry.used    = 1'b0;
      reads.push_back(entry);
    end
  endfunction

  function automatic void on_decision(logic [15:0] data, longint now);
    bit      verdict;
    int      slice;
    int      entry;
    int      tag;
    region_t region;
    int      index;
    bit      is_read;
    longint  arrived;
    longint  from;
    bit      steady;
    bit      hit;
    int      expect_verdict;    // 0 SNOOP, 1 BYPASS, -1 either
    int      busy_before;
    int      recent_free;
    int      probe_kind;
    bit      no_snoop_stall;
    bit      entries_free;

    verdict = data[0];
    slice   = int'(data[3:1]);
    entry   = int'(data[9:4]);
    tag     = int'(data[15:10]);

    if (!loc_valid[tag]) begin
      fail($sformatf("decision for tag %0d, which awaits none", tag));
      return;
    end
    region  = loc_addr[tag][47:12];
    index   = set_index(region);
    is_read = loc_op[tag] == OP_READ;
    arrived = loc_time[tag];
    from    = arrived - settle;

    if (slice != int'(region[2:0]))
      fail($sformatf("decision for tag %0d names slice %0d, region is in slice %0d",
                     tag, slice, region[2:0]));

    // Expected verdict where the model is certain
    steady = settled(region, from) && fence_event[slice] < arrived;
    hit    = regions[region].recorded && !lookup_fault[index];
    busy_before = 0;
    recent_free = 0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      if (trk_busy[slice][e] && trk_time[slice][e] < arrived)
        busy_before++;
      if (!trk_busy[slice][e] && trk_free[slice][e] >= from)
        recent_free++;
    end
    expect_verdict = -1;
    if (!is_read)
      expect_verdict = 0;
    else if (steady) begin
      if (!hit || regions[region].recall_open > 0 || regions[region].probe_open > 0 ||
          !filter_on(slice) || busy_before >= TRACKER_DEPTH)
        expect_verdict = 0;
      else if (trk_count[slice] + recent_free + slice_pending[slice] - 1 < TRACKER_DEPTH)
        expect_verdict = 1;
    end

    if (expect_verdict >= 0 && is_read)
      predicted_verdicts++;

    if (verdict) begin
      if (!is_read)
        fail($sformatf("BYPASS for tag %0d, which is not a read", tag));
      if (entry >= TRACKER_DEPTH)
        fail($sformatf("BYPASS for tag %0d names entry %0d beyond the tracker", tag, entry));
      else if (trk_busy[slice][entry])
        fail($sformatf("BYPASS for tag %0d takes entry %0d of slice %0d, which is still taken",
                       tag, entry, slice));
      if (!possibly_recorded(region, arrived))
        fail($sformatf("BYPASS for tag %0d to region %h, which is not recorded", tag, region));
      if (!control[0] && control_event + settle < arrived)
        fail($sformatf("BYPASS for tag %0d with the filter disabled", tag));
      if (fence[slice] && fence_event[slice] < arrived)
        fail($sformatf("BYPASS for tag %0d from fenced slice %0d", tag, slice));
      if (regions[region].granted_open > 0)
        fail($sformatf("BYPASS for tag %0d to region %h while a grant for it is not freed",
                       tag, region));
      else if (arrived < regions[region].last_release_grant &&
               now < regions[region].last_release + 3)
        fail($sformatf("BYPASS for tag %0d to region %h, which was looked up before its grant was freed",
                       tag, region));
      if (expect_verdict == 0)
        fail($sformatf("BYPASS for tag %0d to region %h, expected SNOOP", tag, region));
      if (entry < 64) begin
        trk_busy[slice][entry]   = 1'b1;
        trk_region[slice][entry] = region;
        trk_time[slice][entry]   = now;
        trk_count[slice]++;
      end
      count_bypass++;
    end else begin
      if (entry != 0)
        fail($sformatf("SNOOP for tag %0d has entry field %0d", tag, entry));
      if (expect_verdict == 1)
        fail($sformatf("SNOOP for tag %0d to region %h, expected BYPASS", tag, region));
      count_snoop++;
    end

    // Probe expected of this read
    // A probe needs a free probe entry, counting entries answered within the
    // window as still taken, and a snoop credit, which a few recent probes
    // of the slice may hold.
    no_snoop_stall = la_snp_hold_seen + 4 * settle < from &&
                     times_since(slice_probe_times[slice], from) < 2;
    entries_free   = prb_count[slice] + times_since(slice_response_times[slice], from) +
                     slice_pending[slice] - 1 < PROBE_DEPTH;
    probe_kind = PROBE_MAY;
    if (verdict || !is_read)
      probe_kind = PROBE_NEVER;
    else if (steady) begin
      if (hit || regions[region].recall_open > 0 || regions[region].probe_open > 0 ||
          !install_on(slice))
        probe_kind = PROBE_NEVER;
      else if (probe_exact && no_snoop_stall && entries_free)
        probe_kind = PROBE_MUST;
    end
    if (probe_kind == PROBE_MUST)
      predicted_probes++;
    for (int i = reads.size() - 1; i >= 0; i--)
      if (reads[i].tag == tag && reads[i].decided == NEVER && reads[i].region == region) begin
        reads[i].decided = now;
        reads[i].kind    = probe_kind;
        break;
      end

    loc_valid[tag] = 1'b0;
    slice_pending[slice]--;
    regions[region].reads_pending--;
  endfunction

  // ===========================================================================
  // Bypass completion
  // ===========================================================================
  function automatic void on_completion(logic [15:0] data, longint now);
    int           slice;
    int           entry;
    bypass_done_t done;
    slice = int'(data[2:0]);
    entry = int'(data[8:3]);
    if (entry < TRACKER_DEPTH && trk_busy[slice][entry]) begin
      trk_busy[slice][entry] = 1'b0;
      trk_free[slice][entry] = now;
      trk_count[slice]--;
      done.region    = trk_region[slice][entry];
      done.decided   = trk_time[slice][entry];
      done.completed = now;
      bypass_done.push_back(done);
    end else
      count_protocol++;
  endfunction

  // ===========================================================================
  // Remote request and grant
  // ===========================================================================
  function automatic void on_remote(logic [95:0] data, longint now);
    int          tag;
    region_t     region;
    remote_rec_t record;
    int          id;
    tag    = int'(data[59:48]);
    region = data[47:12];
    touch(region);
    if (remote_by_tag[tag] >= 0 && !remotes[remote_by_tag[tag]].granted) begin
      fail($sformatf("testbench sent remote tag %0d twice", tag));
      return;
    end
    id = next_remote++;
    record.region      = region;
    record.remote_tag  = tag;
    record.arrived     = now;
    record.granted_at  = NEVER;
    record.released_at = NEVER;
    record.granted     = 1'b0;
    record.released    = 1'b0;
    record.recalled    = 1'b0;
    record.bit_usable  = 1'b0;
    record.removed     = 1'b0;
    remotes[id]        = record;
    remote_by_tag[tag] = id;
    regions[region].remote_pending++;
    regions[region].recall_open++;
    regions[region].last_event = now;

    // Open probes and installs still in flight depend on this request
    for (int p = 0; p < PROBE_DEPTH; p++)
      if (prb_open[region[2:0]][p] && prb_region[region[2:0]][p] == region) begin
        if (prb_remote[region[2:0]][p] < 0)
          prb_remote[region[2:0]][p] = id;
        else if (prb_cancel[region[2:0]][p] == CANCEL_NONE)
          prb_cancel[region[2:0]][p] = CANCEL_UNKNOWN;
      end
    foreach (installs[i])
      if (installs[i].region == region) begin
        if (installs[i].remote < 0)
          installs[i].remote = id;
        else if (installs[i].cancel == CANCEL_NONE)
          installs[i].cancel = CANCEL_UNKNOWN;
      end
  endfunction

  function automatic void on_grant(logic [15:0] data, longint now);
    int      tag;
    bit      recalled;
    int      slice;
    int      id;
    region_t region;
    int      index;
    bit      may_record;
    bit      must_record;
    bit      may_match;
    bit      own_install;
    tag      = int'(data[11:0]);
    recalled = data[12];
    slice    = int'(data[15:13]);
    id       = remote_by_tag[tag];
    if (id < 0 || remotes[id].granted) begin
      fail($sformatf("grant for remote tag %0d, which awaits none", tag));
      return;
    end
    region = remotes[id].region;
    index  = set_index(region);
    if (slice != int'(region[2:0]))
      fail($sformatf("grant for remote tag %0d names slice %0d, region is in slice %0d",
                     tag, slice, region[2:0]));

    // Ownership: every BYPASS decided before the lookup has completed
    for (int e = 0; e < TRACKER_DEPTH; e++)
      if (trk_busy[region[2:0]][e] && trk_region[region[2:0]][e] == region)
        fail($sformatf("grant for remote tag %0d while BYPASS entry %0d to region %h is in flight",
                       tag, e, region));

    // Recalled bit
    own_install = 1'b0;
    foreach (installs[i])
      if (installs[i].region == region && installs[i].remote == id)
        own_install = 1'b1;
    may_record = regions[region].recorded ||
                 regions[region].rec_until + settle >= remotes[id].arrived ||
                 (fuzzy[index] && regions[region].ever_recorded) ||
                 (regions[region].install_pending > 0 && !own_install);
    must_record = regions[region].recorded && regions[region].rec_since + settle < remotes[id].arrived &&
                  !fuzzy[index] && installs_waiting[index] == 0 && !lookup_fault[index] &&
                  regions[region].remote_pending == 1;
    may_match = 1'b0;
    foreach (bypass_done[i])
      if (bypass_done[i].region == region && bypass_done[i].decided < now &&
          bypass_done[i].completed + settle >= remotes[id].arrived)
        may_match = 1'b1;
    if (must_record && !recalled)
      fail($sformatf("grant for remote tag %0d to recorded region %h has recalled 0", tag, region));
    if (!may_record && !may_match && !own_install && recalled)
      fail($sformatf("grant for remote tag %0d to region %h has recalled 1, nothing was recorded or bypassed",
                     tag, region));

    remotes[id].granted    = 1'b1;
    remotes[id].granted_at = now;
    remotes[id].recalled   = recalled;
    remotes[id].bit_usable = !may_record && !may_match;
    if (recalled)
      count_recall++;

    // The record is removed and its way recalls until the grant is freed
    if (regions[region].recorded) begin
      for (int w = 0; w < WAYS; w++)
        if (way_state[index][w] == WAY_RECORDED && way_region[index][w] == region) begin
          way_state[index][w]  = WAY_RECALLING;
          way_recall[index][w] = id;
        end
      regions[region].recorded  = 1'b0;
      regions[region].rec_until = now;
      remotes[id].removed       = 1'b1;
    end
    regions[region].remote_pending--;
    regions[region].granted_open++;
    regions[region].last_event = now;
    grant_fifo.push_back(id);
  endfunction

  function automatic void on_grant_credit(longint now);
    int      id;
    region_t region;
    int      index;
    gnt_pulses++;
    if (gnt_pulses <= GRANT_BUFFER)
      return;
    if (grant_fifo.size() == 0) begin
      fail("testbench freed a grant that was never sent");
      return;
    end
    id     = grant_fifo.pop_front();
    region = remotes[id].region;
    index  = set_index(region);
    remotes[id].released    = 1'b1;
    remotes[id].released_at = now;
    regions[region].recall_open--;
    regions[region].granted_open--;
    regions[region].last_release       = now;
    regions[region].last_release_grant = remotes[id].granted_at;
    regions[region].last_event         = now;
    for (int w = 0; w < WAYS; w++)
      if (way_state[index][w] == WAY_RECALLING && way_recall[index][w] == id) begin
        way_state[index][w]  = WAY_INVALID;
        way_recall[index][w] = -1;
      end
    set_release[index] = now;
  endfunction

  // ===========================================================================
  // Region probe and response
  // ===========================================================================
  function automatic void on_probe(logic [63:0] data, longint now);
    region_t region;
    int      entry;
    int      slice;
    int      chosen;
    longint  arrived_min;
    longint  arrived_max;
    longint  decided_max;
    int      tangled;
    int      cancel;
    longint  last_window;
    bit      blocked;

    region = data[35:0];
    entry  = int'(data[38:36]);
    slice  = int'(region[2:0]);
    touch(region);
    if (data[63:39] != '0)
      fail($sformatf("region probe with reserved bits %h", data[63:39]));
    if (prb_open[slice][entry])
      fail($sformatf("region probe on entry %0d of slice %0d, which is still open", entry, slice));
    if (regions[region].probe_open > 0)
      fail($sformatf("second region probe for region %h", region));

    // A read must explain the probe
    chosen      = -1;
    arrived_min = now;
    arrived_max = NEVER;
    decided_max = NEVER;
    foreach (reads[i]) begin
      if (reads[i].region != region || reads[i].arrived >= now || reads[i].kind == PROBE_NEVER)
        continue;
      if (reads[i].decided != NEVER && reads[i].decided <= regions[region].last_probe_close)
        continue;
      last_window = (reads[i].decided == NEVER) ? now : reads[i].decided;
      blocked = 1'b0;
      foreach (remotes[r])
        if (remotes[r].region == region && remotes[r].granted && remotes[r].granted_at <= reads[i].arrived &&
            (!remotes[r].released || remotes[r].released_at >= last_window - 1))
          blocked = 1'b1;
      if (blocked)
        continue;
      if (chosen < 0 && !reads[i].used)
        chosen = i;
      if (reads[i].arrived < arrived_min)
        arrived_min = reads[i].arrived;
      if (reads[i].arrived > arrived_max)
        arrived_max = reads[i].arrived;
      if (last_window > decided_max)
        decided_max = last_window;
    end
    if (chosen < 0 && arrived_max == NEVER)
      fail($sformatf("region probe for region %h, which no read could send", region));
    else if (chosen >= 0)
      reads[chosen].used = 1'b1;
    if (!control[1] && control_event + settle < arrived_min)
      fail($sformatf("region probe for region %h with installs disabled", region));
    if (fence[slice] && fence_event[slice] < arrived_min)
      fail($sformatf("region probe for region %h from fenced slice %0d", region, slice));

    // Remote requests that the probe may have met
    tangled = -1;
    cancel  = CANCEL_NONE;
    foreach (remotes[r]) begin
      if (remotes[r].region != region || remotes[r].removed)
        continue;
      if (remotes[r].released && remotes[r].released_at + settle < arrived_min)
        continue;
      if (remotes[r].released) begin
        if (decided_max < remotes[r].released_at) begin
          // allocated before the release, so before the lookup
        end else if (arrived_min > remotes[r].granted_at)
          continue;
        else begin
          cancel = CANCEL_UNKNOWN;
          continue;
        end
      end
      if (tangled >= 0)
        cancel = CANCEL_UNKNOWN;
      tangled = r;
    end

    prb_open[slice][entry]   = 1'b1;
    prb_region[slice][entry] = region;
    prb_cancel[slice][entry] = cancel;
    prb_remote[slice][entry] = tangled;
    prb_count[slice]++;
    slice_probe_times[slice].push_back(now);
    regions[region].probe_open++;
    regions[region].last_probe_seen  = now;
    regions[region].last_event       = now;
    count_probe++;
  endfunction

  function automatic void on_probe_response(logic [95:0] data, longint now);
    int       slice;
    int       entry;
    region_t  region;
    install_t pending;
    bit       fence_moved;
    slice = int'(data[2:0]);
    entry = int'(data[5:3]);
    if (!prb_open[slice][entry]) begin
      count_protocol++;
      return;
    end
    region = prb_region[slice][entry];
    prb_open[slice][entry] = 1'b0;
    prb_count[slice]--;
    slice_response_times[slice].push_back(now);
    regions[region].probe_open--;
    regions[region].last_probe_close = now;
    regions[region].last_event       = now;
    if (data[6])
      return;
    // Installs disabled when the answer arrives: nothing is recorded
    if (!control[1])
      return;
    // Likewise in a fenced slice. An answer that arrives while a write to
    // its slice's bit is in flight may be taken on either side of it.
    fence_moved = fence_event[slice] >= now;
    if (fence[slice] && !fence_moved)
      return;
    pending.region  = region;
    pending.set     = set_index(region);
    pending.arrived = now;
    pending.cancel  = fence_moved ? CANCEL_UNKNOWN : prb_cancel[slice][entry];
    pending.remote  = prb_remote[slice][entry];
    installs.push_back(pending);
    regions[region].install_pending++;
    installs_waiting[pending.set]++;
  endfunction

  // ===========================================================================
  // Recording
  // ===========================================================================
  function automatic void record_region(region_t region, int index, longint at);
    int      chosen;
    int      certain_free;
    int      possible_free;
    int      free_ways;
    region_t victim;
    touch(region);
    // In a fuzzy set the slice may have evicted the region already and now
    // records it again
    if (regions[region].recorded) begin
      if (fuzzy[index])
        count_install_max++;
      return;
    end
    for (int w = 0; w < WAYS; w++)
      if (way_state[index][w] == WAY_RECALLING && way_region[index][w] == region)
        fuzzy[index] = 1'b1;

    // A way released within settle cycles may still be recalling in the
    // slice, and the specification leaves open whether a recalling way
    // counts as valid, so a choice that depends on either is marked.
    certain_free  = -1;
    possible_free = -1;
    free_ways     = 0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_state[index][w] != WAY_RECORDED)
        possible_free = w;
      if (way_state[index][w] == WAY_INVALID) begin
        certain_free = w;
        free_ways++;
      end
    end
    if (possible_free != certain_free || set_release[index] + settle >= at)
      position_fuzzy[index] = 1'b1;
    if (set_release[index] + settle >= at && free_ways <= 1)
      fuzzy[index] = 1'b1;

    if (certain_free >= 0)
      chosen = certain_free;
    else begin
      chosen = tree_way(tree[index]);
      if (position_fuzzy[index] || way_state[index][chosen] != WAY_RECORDED)
        fuzzy[index] = 1'b1;
      victim = way_region[index][chosen];
      touch(victim);
      if (way_state[index][chosen] == WAY_RECORDED) begin
        regions[victim].recorded   = 1'b0;
        regions[victim].rec_until  = at;
        regions[victim].last_event = at;
      end
    end
    way_region[index][chosen] = region;
    way_state[index][chosen]  = WAY_RECORDED;
    way_recall[index][chosen] = -1;
    tree[index]               = tree_touch(tree[index], chosen);
    regions[region].recorded      = 1'b1;
    regions[region].ever_recorded = 1'b1;
    regions[region].rec_since     = at;
    regions[region].last_event    = at;
    count_install_min++;
    count_install_max++;
  endfunction

  // Installs are committed settle cycles after their response, in arrival
  // order, once any remote request that met them has its grant.
  function automatic void commit_installs(longint now);
    install_t head;
    int       outcome;       // 0 nothing, 1 recorded, 2 unknown
    int       id;
    while (installs.size() > 0) begin
      head = installs[0];
      if (head.arrived + settle > now)
        break;
      outcome = 1;
      id      = head.remote;
      if (head.cancel == CANCEL_CERTAIN)
        outcome = 0;
      else if (head.cancel == CANCEL_UNKNOWN)
        outcome = 2;
      else if (id >= 0) begin
        if (!remotes[id].granted)
          break;
        if (remotes[id].granted_at < head.arrived)
          outcome = 0;
        else if (remotes[id].bit_usable)
          outcome = remotes[id].recalled ? 1 : 0;
        else
          outcome = 2;
      end
      void'(installs.pop_front());
      regions[head.region].install_pending--;
      installs_waiting[head.set]--;
      regions[head.region].last_event = now;
      if (outcome == 1) begin
        record_region(head.region, head.set, head.arrived);
        if (id >= 0) begin
          // recorded first, then recalled by the remote request
          for (int w = 0; w < WAYS; w++)
            if (way_state[head.set][w] == WAY_RECORDED && way_region[head.set][w] == head.region) begin
              way_state[head.set][w]  = remotes[id].released ? WAY_INVALID : WAY_RECALLING;
              way_recall[head.set][w] = remotes[id].released ? -1 : id;
            end
          regions[head.region].recorded  = 1'b0;
          regions[head.region].rec_until = now;
        end
      end else if (outcome == 2) begin
        fuzzy[head.set] = 1'b1;
        regions[head.region].ever_recorded = 1'b1;
        regions[head.region].rec_until     = now;
        count_install_max++;
      end
    end
  endfunction

  // ===========================================================================
  // Per cycle
  // ===========================================================================
  function automatic int times_since(ref longint times[$], input longint first);
    int count;
    count = 0;
    for (int i = times.size() - 1; i >= 0 && times[i] >= first; i--)
      count++;
    return count;
  endfunction

  function automatic int probes_between(longint first, longint last);
    int count;
    count = 0;
    for (int i = probe_log.size() - 1; i >= 0 && probe_log[i].time_seen >= first; i--)
      if (probe_log[i].time_seen <= last)
        count++;
    return count;
  endfunction

  function automatic void tick(longint now);
    commit_installs(now);

    // Reads that had to probe. A read is kept while a probe that it sent
    // could still wait for snoop credits.
    while (reads.size() > 0) begin
      if (reads[0].decided == NEVER || reads[0].decided + 4 * settle > now ||
          la_snp_hold_seen + 4 * settle > now)
        break;
      void'(reads.pop_front());
    end
    // A burst of probes from other slices may have taken every snoop
    // credit of the block, which excuses a missing probe.
    foreach (reads[i]) begin
      if (reads[i].kind == PROBE_MUST && reads[i].decided != NEVER &&
          reads[i].decided + 2 * settle == now &&
          regions[reads[i].region].last_probe_seen < reads[i].arrived - settle &&
          probes_between(reads[i].arrived, reads[i].decided + 4) < la_snp_depth)
        fail($sformatf("read of tag %0d to region %h sent no region probe", reads[i].tag,
                       reads[i].region));
    end
    while (bypass_done.size() > 0 && bypass_done[0].completed + 8 * settle < now)
      void'(bypass_done.pop_front());
    for (int s = 0; s < NUM_SLICES; s++) begin
      while (slice_probe_times[s].size() > 0 && slice_probe_times[s][0] + 8 * settle < now)
        void'(slice_probe_times[s].pop_front());
      while (slice_response_times[s].size() > 0 && slice_response_times[s][0] + 8 * settle < now)
        void'(slice_response_times[s].pop_front());
    end
  endfunction

  // ===========================================================================
  // Control register writes
  // ===========================================================================
  function automatic void control_start(logic [1:0] value, longint now);
    control_before = control;
    control        = value;
    control_event  = 64'sd1 << 60;
  endfunction

  function automatic void control_done(longint now);
    control_event = now;
  endfunction

  // ===========================================================================
  // Fence register writes
  // ===========================================================================
  // Answers still waiting in a slice whose bit changes may be taken on
  // either side of the change.
  function automatic void fence_start(logic [7:0] value, longint now);
    fence_changing = fence ^ value;
    fence          = value;
    for (int s = 0; s < NUM_SLICES; s++)
      if (fence_changing[s])
        fence_event[s] = 64'sd1 << 60;
    foreach (installs[i])
      if (fence_changing[installs[i].region[2:0]] && installs[i].cancel != CANCEL_CERTAIN)
        installs[i].cancel = CANCEL_UNKNOWN;
  endfunction

  function automatic void fence_done(longint now);
    for (int s = 0; s < NUM_SLICES; s++)
      if (fence_changing[s])
        fence_event[s] = now;
    fence_changing = '0;
  endfunction

  // ===========================================================================
  // Counters
  // ===========================================================================
  function automatic void counter_range(logic [7:0] number, output longint low, output longint high);
    low  = 0;
    high = 0;
    case (number)
      REG_CONTROL:        begin low = control;           high = control;           end
      REG_FENCE:          begin low = fence;             high = fence;             end
      REG_BYPASS_COUNT:   begin low = count_bypass;      high = count_bypass;      end
      REG_SNOOP_COUNT:    begin low = count_snoop;       high = count_snoop;       end
      REG_PROBE_COUNT:    begin low = count_probe;       high = count_probe;       end
      REG_INSTALL_COUNT:  begin low = count_install_min; high = count_install_max; end
      REG_RECALL_COUNT:   begin low = count_recall;      high = count_recall;      end
      REG_PROTOCOL_COUNT: begin low = count_protocol;    high = count_protocol;    end
      REG_PARITY_COUNT:   begin low = count_parity;      high = count_parity;      end
      default:            begin low = 0;                 high = 0;                 end
    endcase
  endfunction

endpackage
