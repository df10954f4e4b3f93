// =============================================================================
// sf_pkg.sv : sizes and message layouts of the snoop filter
// =============================================================================

package sf_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int NUM_SLICES       = 8;
  localparam int SLICE_BITS       = 3;
  localparam int SETS             = 256;
  localparam int SET_BITS         = 8;
  localparam int WAYS             = 8;
  localparam int WAY_BITS         = 3;
  localparam int TRACKER_DEPTH    = 48;
  localparam int ENTRY_BITS       = 6;
  localparam int PROBE_DEPTH      = 8;
  localparam int PROBE_BITS       = 3;
  localparam int RECALL_DEPTH     = 8;
  localparam int INGRESS_DEPTH    = 8;
  localparam int MERGE_DEPTH      = 4;
  localparam int PIN_QUEUE_DEPTH  = 6;
  localparam int GRANT_BUFFER     = 8;
  localparam int CREDIT_WAIT      = 16;
  localparam int SCAN_CHAINS      = 4;
  localparam int TOP_SCAN_CHAINS  = 17;

  // ---------------------------------------------------------------------------
  // Address fields
  // ---------------------------------------------------------------------------
  localparam int ADDR_BITS        = 48;
  localparam int REGION_BITS      = 36;
  localparam int SLICE_REGION     = 33;   // region[35:3]: set and tag
  localparam int TAG_BITS         = 25;   // region[35:11]
  localparam int REQ_TAG_BITS     = 6;
  localparam int REMOTE_TAG_BITS  = 12;

  // ---------------------------------------------------------------------------
  // Pin message widths
  // ---------------------------------------------------------------------------
  localparam int LREQ_BITS        = 96;
  localparam int BCMP_BITS        = 16;
  localparam int DEC_BITS         = 16;
  localparam int RREQ_BITS        = 96;
  localparam int PRSP_BITS        = 96;
  localparam int SNP_BITS         = 64;
  localparam int GNT_BITS         = 16;
  localparam int RING_BITS        = 16;

  // ---------------------------------------------------------------------------
  // Slice message widths (top to slice and back)
  // ---------------------------------------------------------------------------
  // local request   : {read, req_tag[5:0], region[35:3]}
  localparam int SL_LREQ_BITS     = 1 + REQ_TAG_BITS + SLICE_REGION;
  // completion      : entry[5:0]
  localparam int SL_BCMP_BITS     = ENTRY_BITS;
  // decision        : {req_tag[5:0], entry[5:0], bypass}
  localparam int SL_DEC_BITS      = REQ_TAG_BITS + ENTRY_BITS + 1;
  // remote request  : {remote_tag[11:0], region[35:3]}
  localparam int SL_RREQ_BITS     = REMOTE_TAG_BITS + SLICE_REGION;
  // probe response  : {remote_copy, probe_entry[2:0]}
  localparam int SL_PRSP_BITS     = 1 + PROBE_BITS;
  // region probe    : {probe_entry[2:0], region[35:3]}
  localparam int SL_SNP_BITS      = PROBE_BITS + SLICE_REGION;
  // grant           : {recalled, remote_tag[11:0]}
  localparam int SL_GNT_BITS      = 1 + REMOTE_TAG_BITS;

  // ---------------------------------------------------------------------------
  // Local request opcodes, s_lreq_data[55:54]
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_READ  = 2'b00;

  // ---------------------------------------------------------------------------
  // Way word: {state[1:0], valid, tag[24:0]} in bits [27:0], [31:28] zero
  // ---------------------------------------------------------------------------
  localparam logic [1:0] STATE_REMOTE_FREE = 2'b01;

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  localparam int RING_FLITS       = 3;
  localparam int RING_IN_DEPTH    = 4;

  localparam logic [1:0] RING_READ      = 2'b00;
  localparam logic [1:0] RING_WRITE     = 2'b01;
  localparam logic [1:0] RING_RESP_OK   = 2'b10;
  localparam logic [1:0] RING_RESP_BUSY = 2'b11;

  localparam logic [7:0] REG_CONTROL        = 8'h00;
  localparam logic [7:0] REG_FENCE          = 8'h01;
  localparam logic [7:0] REG_BYPASS_COUNT   = 8'h02;
  localparam logic [7:0] REG_SNOOP_COUNT    = 8'h03;
  localparam logic [7:0] REG_PROBE_COUNT    = 8'h04;
  localparam logic [7:0] REG_INSTALL_COUNT  = 8'h05;
  localparam logic [7:0] REG_RECALL_COUNT   = 8'h06;
  localparam logic [7:0] REG_PROTOCOL_COUNT = 8'h07;
  localparam logic [7:0] REG_PARITY_COUNT   = 8'h08;

  // ---------------------------------------------------------------------------
  // Slice internals
  // ---------------------------------------------------------------------------
  localparam int DECISION_DEPTH   = 4;    // decision queue, reserved at E4
  localparam int OP_TAG_BITS      = 12;   // request tag, remote tag or probe entry
  localparam int WORD_BITS        = 32;
  localparam int LRU_BITS         = 7;

  // Way word positions
  localparam int WAY_VALID        = 25;
  localparam int WAY_STATE_LSB    = 26;

  // Pseudo-LRU tree in [6:0] and way parity in [15:8] of the 256x32 word
  localparam int PARITY_LSB       = 8;

  // Pipeline op kinds, bit 1 set on the kinds that may write the table
  localparam logic [1:0] KIND_LOCAL_READ  = 2'd0;
  localparam logic [1:0] KIND_LOCAL_OTHER = 2'd1;
  localparam logic [1:0] KIND_REMOTE      = 2'd2;
  localparam logic [1:0] KIND_INSTALL     = 2'd3;

endpackage
