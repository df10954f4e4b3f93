// =============================================================================
// sf_tb_pkg.sv : state common to the testbench agents and tests
// =============================================================================

package sf_tb_pkg;

  import sf_pkg::*;

  typedef logic [REGION_BITS-1:0] region_t;

  localparam longint NEVER = -64'sd1000000000;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  longint cycle         = 0;       // clk edges, advanced on the falling edge
  longint ring_cycle    = 0;
  int     errors        = 0;
  bit     judge         = 1'b0;    // core outputs are judged
  bit     ring_judge    = 1'b0;
  longint core_release  = 0;       // cycle of the last rst_n rise

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void info(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Front end settings
  // ---------------------------------------------------------------------------
  bit  fe_auto          = 1'b0;    // workload traffic every cycle
  int  fe_slice_only    = -1;      // workload traffic into one slice
  int  fe_read_pct      = 75;
  int  fe_dec_depth     = 8;       // decision credits announced
  bit  fe_dec_hold      = 1'b0;    // decision credits kept back
  bit  fe_cmp_hold      = 1'b0;    // completions kept in held_completions
  int  fe_cmp_min       = 4;
  int  fe_cmp_max       = 40;

  // ---------------------------------------------------------------------------
  // Link agent settings
  // ---------------------------------------------------------------------------
  bit  la_auto          = 1'b0;    // workload remote requests every cycle
  int  la_local_pct     = 10;      // share of them into the local pool
  int  la_snp_depth     = 4;       // snoop credits announced
  bit  la_snp_hold      = 1'b0;
  longint la_snp_hold_seen = NEVER;
  bit  la_gnt_hold      = 1'b0;    // grants are not freed
  int  la_gnt_min       = 1;
  int  la_gnt_max       = 3;
  int  la_gnt_wait      = 16;      // cycles from reset to the first initial pulse
  int  la_gnt_gap       = 1;       // cycles between initial pulses
  bit  la_prsp_manual   = 1'b0;    // probes wait in held_probes
  int  la_prsp_min      = 4;
  int  la_prsp_max      = 20;
  int  la_copy_pct      = 0;       // share of responses with a remote copy
  int  gnt_initial_sent = 0;       // initial pulses sent since the reset

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [47:0] address;
    logic [1:0]  opcode;
    logic [5:0]  tag;
  } local_t;

  typedef struct {
    logic [47:0] address;
    logic [11:0] remote_tag;
  } remote_t;

  typedef struct {
    region_t     region;
    int          entry;
    longint      time_seen;
  } probe_t;

  local_t      local_queue[$];
  remote_t     remote_queue[$];
  logic [15:0] completion_queue[$];     // raw completions from tests
  logic [95:0] response_queue[$];       // raw probe responses from tests
  logic [15:0] held_completions[$];
  probe_t      held_probes[$];
  int          gnt_free_requests = 0;   // grants to free while la_gnt_hold

  // ---------------------------------------------------------------------------
  // Results seen at the pins
  // ---------------------------------------------------------------------------
  bit     dec_done     [64];
  bit     dec_verdict  [64];
  int     dec_entry    [64];
  longint dec_time     [64];
  longint req_time     [64];

  bit     gnt_done     [4096];
  bit     gnt_recalled [4096];
  longint gnt_time     [4096];
  longint rreq_time    [4096];

  probe_t probe_log[$];
  longint cmp_time_by_entry [NUM_SLICES][64];

  longint local_transfers   = 0;
  longint remote_transfers  = 0;
  longint decisions_seen    = 0;
  longint grants_seen       = 0;
  int     outstanding_local  = 0;
  int     outstanding_remote = 0;
  int     outstanding_bypass = 0;
  int     grants_held        = 0;  // in the link agent, not yet freed

  // Input channel credits counted at the pins: s_lreq, s_bcmp, n_rreq, n_prsp
  int     credit_count   [4];
  int     credit_pulses  [4];
  longint credit_first   [4];
  longint credit_last    [4];

  // Netlist runs start with random variables, so results start cleared
  function automatic void clear_results();
    for (int t = 0; t < 64; t++) begin
      dec_done[t] = 1'b0;
      dec_time[t] = NEVER;
      req_time[t] = NEVER;
    end
    for (int t = 0; t < 4096; t++) begin
      gnt_done[t]  = 1'b0;
      gnt_time[t]  = NEVER;
      rreq_time[t] = NEVER;
    end
    for (int s = 0; s < NUM_SLICES; s++)
      for (int e = 0; e < 64; e++)
        cmp_time_by_entry[s][e] = NEVER;
    for (int c = 0; c < 4; c++) begin
      credit_count[c]  = 0;
      credit_pulses[c] = 0;
      credit_first[c]  = NEVER;
      credit_last[c]   = NEVER;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [15:0] header;
    logic [31:0] data;
    longint      time_seen;
  } packet_t;

  logic [15:0] ring_tx[$];
  packet_t     ring_rx[$];
  int          ring_out_depth  = 4;
  int          ring_in_credit  = 0;
  int          ring_in_pulses  = 0;
  longint      ring_in_first   = NEVER;

  // ---------------------------------------------------------------------------
  // Workload address pools
  // ---------------------------------------------------------------------------
  // Each slice has six sets of four regions, which never evict, and one
  // eviction set of ten. Remote requests go mostly to sets 100 to 199, which
  // local traffic never touches.
  localparam int POOL_SETS      = 6;
  localparam int POOL_WAYS      = 4;
  localparam int EVICTION_SET   = 200;
  localparam int EVICTION_WAYS  = 10;

  function automatic region_t make_region(int slice, int set, int tag);
    region_t region;
    region[2:0]   = slice[2:0];
    region[10:3]  = set[7:0];
    region[35:11] = tag[24:0];
    return region;
  endfunction

  function automatic logic [47:0] make_address(region_t region);
    logic [11:0] offset;
    offset = 12'($urandom) & 12'hfc0;
    return {region, offset};
  endfunction

  function automatic region_t pool_region(int slice);
    int pick;
    int chosen_slice;
    chosen_slice = (slice >= 0) ? slice : int'($urandom_range(NUM_SLICES - 1, 0));
    pick = $urandom_range(POOL_SETS * POOL_WAYS + EVICTION_WAYS - 1, 0);
    if (pick < POOL_SETS * POOL_WAYS)
      return make_region(chosen_slice, 16 * (pick / POOL_WAYS) + 1, 1 + pick % POOL_WAYS);
    return make_region(chosen_slice, EVICTION_SET, 1 + pick - POOL_SETS * POOL_WAYS);
  endfunction

  function automatic bit in_eviction_set(region_t region);
    return region[10:3] == 8'(EVICTION_SET);
  endfunction

  function automatic region_t remote_only_region(int slice);
    int chosen_slice;
    chosen_slice = (slice >= 0) ? slice : int'($urandom_range(NUM_SLICES - 1, 0));
    return make_region(chosen_slice, $urandom_range(199, 100), $urandom_range(99999, 1000));
  endfunction

  // Regions that one agent has just used, to keep the other away
  longint local_claim  [region_t];
  longint remote_claim [region_t];

endpackage
