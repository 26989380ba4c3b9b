// ============================================================================
// csc_pkg.sv : shared sizes, opcodes and message codes
// ============================================================================

package csc_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int NUM_STAGES      = 4;
  localparam int CONN_W          = 20;
  localparam int INDEX_W         = 8;
  localparam int TAG_W           = 12;
  localparam int SETS            = 256;
  localparam int WAYS            = 4;
  localparam int WAY_W           = 2;
  localparam int WORD_W          = 56;
  localparam int CHECK_W         = 7;
  localparam int CTX_W           = 112;
  localparam int ENTRY_W         = 128;
  localparam int TAG_WORD_W      = 64;
  localparam int TAG_FIELD_W     = 16;

  // Miss entries per bank; accepted range 4 to 12
`ifdef CSC_MISS_ENTRIES
  localparam int MISS_ENTRIES    = `CSC_MISS_ENTRIES;
`else
  localparam int MISS_ENTRIES    = 4;
`endif
  localparam int MISS_W          = $clog2(MISS_ENTRIES);
  localparam int WBUF_ENTRIES    = 16;

  localparam int DIR_WAYS        = 8;
  localparam int DIR_WAY_W       = 3;
  localparam int DIR_FIELD_W     = 32;
  localparam int TRACKER_ENTRIES = NUM_STAGES * MISS_ENTRIES;
  localparam int TRACKER_W       = $clog2(TRACKER_ENTRIES);

  localparam int STAGING_ENTRIES = 64;
  localparam int STAGING_W       = 6;
  localparam int LINK_TAG_W      = 7;
  localparam int BEAT_W          = 512;
  localparam int SLOT_W          = 128;

  // ---------------------------------------------------------------------------
  // Lookup opcodes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_EVICT  = 2'd2;
  localparam logic [1:0] OP_RSVD   = 2'd3;

  // ---------------------------------------------------------------------------
  // Bank to directory requests (dreq)
  // ---------------------------------------------------------------------------
  localparam logic [2:0] DREQ_MISS        = 3'd0;
  localparam logic [2:0] DREQ_EVICT       = 3'd1;
  localparam logic [2:0] DREQ_DIRTY       = 3'd2;
  localparam logic [2:0] DREQ_REFRESH_ACK = 3'd3;
  localparam logic [2:0] DREQ_INVAL_ACK   = 3'd4;

  // ---------------------------------------------------------------------------
  // Directory to bank messages (dch)
  // ---------------------------------------------------------------------------
  localparam logic [1:0] DCH_FILL    = 2'd0;
  localparam logic [1:0] DCH_UPD     = 2'd1;
  localparam logic [1:0] DCH_INVAL   = 2'd2;
  localparam logic [1:0] DCH_REFRESH = 2'd3;

  // ---------------------------------------------------------------------------
  // Memory link operations
  // ---------------------------------------------------------------------------
  localparam logic MEM_OP_FILL      = 1'b0;
  localparam logic MEM_OP_WRITEBACK = 1'b1;

  // ---------------------------------------------------------------------------
  // Control register defaults
  // ---------------------------------------------------------------------------
  localparam logic [1:0] SHARE_OWNER_RESET   = 2'd1;
  localparam logic [3:0] SHARE_READERS_RESET = 4'b1100;

endpackage
