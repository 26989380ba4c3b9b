// ============================================================================
// csc_bank.sv : stage bank with lookup pipeline and miss table
// ============================================================================

module csc_bank
  import csc_pkg::*;
  import csc_secded_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out,

  input  logic [1:0]           cfg_stage,
  input  logic                 cfg_enable,
  input  logic [1:0]           cfg_owner,
  input  logic [3:0]           cfg_readers,
  input  logic                 cfg_inject_valid,
  input  logic [13:0]          cfg_inject_mask,
  input  logic                 cfg_inval_start,
  input  logic [CONN_W-1:0]    cfg_inval_conn_id,
  output logic                 cfg_inval_pending,
  output logic                 cfg_init_done,
  output logic [1:0]           cfg_ecc_corrected,
  output logic [1:0]           cfg_ecc_detected,

  input  logic                 lk_valid,
  output logic                 lk_ready,
  input  logic [CONN_W-1:0]    lk_conn_id,
  input  logic [1:0]           lk_opcode,
  input  logic [CTX_W-1:0]     lk_wdata,

  output logic                 rsp_valid,
  output logic [CONN_W-1:0]    rsp_conn_id,
  output logic                 rsp_hit,
  output logic                 rsp_err,
  output logic [CTX_W-1:0]     rsp_data,

  output logic                 dreq_valid,
  input  logic                 dreq_ready,
  output logic [2:0]           dreq_type,
  output logic [CONN_W-1:0]    dreq_conn_id,
  output logic [WAY_W-1:0]     dreq_way,
  output logic                 dreq_victim_valid,
  output logic [TAG_W-1:0]     dreq_victim_tag,
  output logic                 dreq_dirty,
  output logic                 dreq_held,
  output logic [WORD_W-1:0]    dreq_word,

  output logic                 dupd_valid,
  input  logic                 dupd_ready,
  output logic [CONN_W-1:0]    dupd_conn_id,
  output logic [WORD_W-1:0]    dupd_word,

  input  logic                 dch_valid,
  output logic                 dch_ready,
  input  logic [1:0]           dch_type,
  input  logic [CONN_W-1:0]    dch_conn_id,
  input  logic [WAY_W-1:0]     dch_way,
  input  logic [CTX_W-1:0]     dch_data,

  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic [CONN_W-1:0]    wb_conn_id,
  output logic [CTX_W-1:0]     wb_data
);

  // ==========================================================================
  // Codes and records
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int OUT_ENTRIES  = 8;
  localparam int DCH_ENTRIES  = 8;
  localparam int PEND_ENTRIES = 4;
  localparam int PEND_W       = 2;
  localparam int HOLD_ENTRIES = 3;
  localparam int WBUF_W       = $clog2(WBUF_ENTRIES);

  // --------------------------------------------------------------------------
  // Operation kinds in the pipeline
  // --------------------------------------------------------------------------
  localparam logic [2:0] KIND_LOOKUP  = 3'd0;
  localparam logic [2:0] KIND_FILL    = 3'd1;
  localparam logic [2:0] KIND_INVAL   = 3'd2;
  localparam logic [2:0] KIND_REFRESH = 3'd3;
  localparam logic [2:0] KIND_RETRY   = 3'd4;

  // --------------------------------------------------------------------------
  // Data source chosen at L2
  // --------------------------------------------------------------------------
  localparam logic [1:0] SOURCE_NONE  = 2'd0;
  localparam logic [1:0] SOURCE_READ  = 2'd1;
  localparam logic [1:0] SOURCE_SNOOP = 2'd2;
  localparam logic [1:0] SOURCE_KNOWN = 2'd3;

  // --------------------------------------------------------------------------
  // Miss entry states
  // --------------------------------------------------------------------------
  localparam logic [2:0] ENTRY_WAIT_WAY  = 3'd0;
  localparam logic [2:0] ENTRY_WAIT_FILL = 3'd1;
  localparam logic [2:0] ENTRY_FILLING   = 3'd2;
  localparam logic [2:0] ENTRY_REPLAY    = 3'd3;
  localparam logic [2:0] ENTRY_CHAINED   = 3'd4;

  // --------------------------------------------------------------------------
  // Operation in L0 and L1
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                valid;
    logic [2:0]          kind;
    logic [1:0]          opcode;
    logic [CONN_W-1:0]   conn;
    logic [CTX_W-1:0]    wdata;
    logic                replay;
    logic                from_port;
    logic [MISS_W-1:0]   entry;
  } front_t;

  // --------------------------------------------------------------------------
  // Operation in L2 to L5
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                valid;
    logic [CONN_W-1:0]   conn;
    logic [WORD_W-1:0]   word0;
    logic                merge_word0;
    logic [WAY_W-1:0]    way;
    logic                carries;
    logic                takes_pending;
    logic                cancel;
    logic [1:0]          source;
    logic [CTX_W-1:0]    data;
    logic                replace_word1;
    logic [WORD_W-1:0]   word1;
    logic                insert;
    logic                respond;
    logic                hit;
    logic                has_out;
    logic [2:0]          out_type;
    logic                out_victim_valid;
    logic [TAG_W-1:0]    out_victim_tag;
    logic                out_dirty;
    logic                out_held;
    logic                out_wb;
  } back_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Reset, registered once so that the port reaches a single flip-flop
  logic                  rst_n_q;

  // Configuration registers
  logic [1:0]            stage_q;
  logic                  enable_q;
  logic [1:0]            owner_q;
  logic [3:0]            readers_q;
  logic                  inject_valid_q;
  logic [13:0]           inject_mask_q;
  logic                  dupd_ready_q;
  logic                  is_owner;
  logic                  is_reader;

  // Reset sweep
  logic [INDEX_W-1:0]    sweep_set;
  logic                  init_done;

  // Pipeline
  front_t                l0;
  front_t                l1;
  front_t                l0_next;
  back_t                 l2;
  back_t                 l3;
  // verilator lint_off UNUSEDSIGNAL
  back_t                 l4;
  // verilator lint_on UNUSEDSIGNAL
  logic                  l5_valid;
  logic [INDEX_W-1:0]    l5_set;
  logic [WAY_W-1:0]      l5_way;
  logic [CTX_W-1:0]      l5_data_q;
  logic                  l2_tag_write;
  logic [TAG_WORD_W-1:0] l2_tag_word;
  logic                  l2_send_update;
  logic                  l2_tag_write_next;
  logic [TAG_WORD_W-1:0] l2_tag_word_next;
  logic                  l2_send_update_next;
  back_t                 l2_result;
  back_t                 l2_next;
  back_t                 l3_next;
  back_t                 l4_next;
  logic [CHECK_W-1:0]    syndrome0_q;
  logic [CHECK_W-1:0]    syndrome1_q;
  logic [WAYS-1:0]       l1_dirty;
  logic [WORD_W-1:0]     l2_update_word;
  logic                  l3_buffer_hit;
  logic [CTX_W-1:0]      l3_buffer_data;
  logic                  read_valid;
  logic                  read_candidate;
  logic [WAY_W-1:0]      read_way;
  logic [CTX_W-1:0]      l4_raw;
  logic [CHECK_W-1:0]    l4_check0;
  logic [CHECK_W-1:0]    l4_check1;
  logic [CTX_W-1:0]      l5_data;
  logic [CTX_W-1:0]      l5_corrected;
  logic                  l5_fix0;
  logic                  l5_fix1;
  logic                  l5_bad0;
  logic                  l5_bad1;

  // L0 slot
  logic                  slot_lookup_q;
  front_t                internal_q;
  logic                  slot_lookup_next;
  front_t                internal_next;

  // Tag macro
  logic                  tag_ce;
  logic                  tag_we;
  logic [INDEX_W-1:0]    tag_addr;
  logic [TAG_WORD_W-1:0] tag_wdata;
  logic [TAG_WORD_W-1:0] tag_rdata;

  // Data macros
  logic [WAYS-1:0]       data_ce;
  logic [WAYS-1:0]       data_we;
  logic [INDEX_W-1:0]    data_addr [WAYS];
  logic [ENTRY_W-1:0]    data_wdata [WAYS];
  logic [ENTRY_W-1:0]    data_rdata [WAYS];

  // Write buffer
  logic                  buf_valid [WBUF_ENTRIES];
  logic [INDEX_W-1:0]    buf_set   [WBUF_ENTRIES];
  logic [WAY_W-1:0]      buf_way   [WBUF_ENTRIES];
  logic [CTX_W-1:0]      buf_data  [WBUF_ENTRIES];
  logic                  buf_valid_next [WBUF_ENTRIES];
  logic [INDEX_W-1:0]    buf_set_next   [WBUF_ENTRIES];
  logic [WAY_W-1:0]      buf_way_next   [WBUF_ENTRIES];
  logic [CTX_W-1:0]      buf_data_next  [WBUF_ENTRIES];
  logic [WBUF_ENTRIES-1:0] buf_live;
  logic [4:0]            buf_free;
  logic [WBUF_W-1:0]     insert_free;
  logic [WBUF_W-1:0]     rmw_free;
  logic [WBUF_ENTRIES-1:0] insert_match;
  logic [WBUF_ENTRIES-1:0] rmw_match;
  logic                  insert_new;
  logic                  rmw_same;
  logic                  rmw_new;

  // Pending updates and their read-modify-write
  logic                  pend_valid [PEND_ENTRIES];
  logic [INDEX_W-1:0]    pend_set   [PEND_ENTRIES];
  logic [WAY_W-1:0]      pend_way   [PEND_ENTRIES];
  logic [WORD_W-1:0]     pend_word  [PEND_ENTRIES];
  logic                  pend_wait  [PEND_ENTRIES];
  logic                  pend_valid_next [PEND_ENTRIES];
  logic [INDEX_W-1:0]    pend_set_next   [PEND_ENTRIES];
  logic [WAY_W-1:0]      pend_way_next   [PEND_ENTRIES];
  logic [WORD_W-1:0]     pend_word_next  [PEND_ENTRIES];
  logic                  pend_wait_next  [PEND_ENTRIES];
  logic                  upd_line_coming;
  logic                  rmw_busy;
  logic [PEND_W-1:0]     rmw_index;
  logic                  rmw_busy_next;
  logic [PEND_W-1:0]     rmw_index_next;
  logic [INDEX_W-1:0]    rmw_set;
  logic [WAY_W-1:0]      rmw_way;
  logic [62:0]           rmw_entry;
  logic [CHECK_W-1:0]    rmw_syndrome;
  logic [WORD_W-1:0]     rmw_word0;
  logic                  rmw_fix;
  logic                  rmw_bad;
  logic                  rmw_complete;

  // Miss table
  logic                  entry_valid       [MISS_ENTRIES];
  logic [CONN_W-1:0]     entry_conn        [MISS_ENTRIES];
  logic [1:0]            entry_opcode      [MISS_ENTRIES];
  logic [CTX_W-1:0]      entry_wdata       [MISS_ENTRIES];
  logic                  entry_head        [MISS_ENTRIES];
  logic [2:0]            entry_state       [MISS_ENTRIES];
  logic [WAY_W-1:0]      entry_way         [MISS_ENTRIES];
  logic                  entry_has_next    [MISS_ENTRIES];
  logic [MISS_W-1:0]     entry_next        [MISS_ENTRIES];
  logic                  entry_shared_valid[MISS_ENTRIES];
  logic [WORD_W-1:0]     entry_shared_word [MISS_ENTRIES];
  logic                  entry_retry       [MISS_ENTRIES];
  logic                  entry_valid_next       [MISS_ENTRIES];
  logic [CONN_W-1:0]     entry_conn_next        [MISS_ENTRIES];
  logic [1:0]            entry_opcode_next      [MISS_ENTRIES];
  logic [CTX_W-1:0]      entry_wdata_next       [MISS_ENTRIES];
  logic                  entry_head_next        [MISS_ENTRIES];
  logic [2:0]            entry_state_next       [MISS_ENTRIES];
  logic [WAY_W-1:0]      entry_way_next         [MISS_ENTRIES];
  logic                  entry_has_next_next    [MISS_ENTRIES];
  logic [MISS_W-1:0]     entry_next_next        [MISS_ENTRIES];
  logic                  entry_shared_valid_next[MISS_ENTRIES];
  logic [WORD_W-1:0]     entry_shared_word_next [MISS_ENTRIES];
  logic                  entry_retry_next       [MISS_ENTRIES];
  logic [MISS_W:0]       entry_free;

  // Replay job
  logic                  job_active;
  logic [MISS_W-1:0]     job_next;
  logic                  job_active_next;
  logic [MISS_W-1:0]     job_next_next;
  logic [INDEX_W-1:0]    job_set;
  logic [CONN_W-1:0]     job_conn;
  logic                  job_shared_valid;
  logic                  owner_word_q;
  logic                  owner_job_q;
  logic [MISS_W-1:0]     owner_entry_q;
  logic [WORD_W-1:0]     owner_shared_q;
  logic [WORD_W-1:0]     job_shared_word;
  logic                  more;
  logic [MISS_W-1:0]     following;
  logic [WAY_W-1:0]      job_way;

  // Lookups held for want of a miss entry, oldest first
  logic                  hold_valid  [HOLD_ENTRIES];
  logic [CONN_W-1:0]     hold_conn   [HOLD_ENTRIES];
  logic [1:0]            hold_opcode [HOLD_ENTRIES];
  logic [CTX_W-1:0]      hold_wdata  [HOLD_ENTRIES];
  logic                  hold_issued;
  logic                  hold_match;
  logic                  hold_write_found;
  logic [WORD_W-1:0]     hold_write_word;
  logic                  l1_reentry;
  logic                  l2_hold;

  // Victim rotation
  logic [WAY_W-1:0]      rotate;
  logic [WAY_W-1:0]      rotate_next;

  // Inbound messages
  logic                  msg_head_valid;
  logic [1:0]            msg_head_type;
  logic [CONN_W-1:0]     msg_head_conn;
  logic [CTX_W-1:0]      msg_head_data;
  logic                  msg_pop;
  logic                  upd_head_valid;
  logic [CONN_W-1:0]     upd_head_conn;
  logic [WAY_W-1:0]      upd_head_way;
  logic [WORD_W-1:0]     upd_head_word;
  logic                  upd_head_flag;
  logic                  upd_head_keep;
  logic                  upd_pop;

  // Outbound requests
  logic                  out_push;
  logic [3:0]            out_count;

  // Dirty flags
  logic                  dirty_write;
  logic [WAY_W-1:0]      dirty_way;
  logic                  dirty_value;

  // ECC events and injection
  logic                  inject_armed;
  logic [13:0]           inject_mask;

  // Owner update register
  logic                  dupd_valid_q;
  logic [CONN_W-1:0]     dupd_conn_q;
  logic [WORD_W-1:0]     dupd_word_q;

  // Response register
  logic                  rsp_valid_q;
  logic [CONN_W-1:0]     rsp_conn_q;
  logic                  rsp_hit_q;
  logic                  rsp_err_q;
  logic [CTX_W-1:0]      rsp_data_q;

  // ==========================================================================
  // Reset and configuration
  // ==========================================================================
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stage_q        <= '0;
      enable_q       <= 1'b0;
      owner_q        <= SHARE_OWNER_RESET;
      readers_q      <= SHARE_READERS_RESET;
      inject_valid_q <= 1'b0;
      dupd_ready_q   <= 1'b0;
    end else begin
      stage_q        <= cfg_stage;
      enable_q       <= cfg_enable;
      owner_q        <= cfg_owner;
      readers_q      <= cfg_readers;
      inject_valid_q <= cfg_inject_valid;
      dupd_ready_q   <= dupd_ready;
    end
  end

  always_ff @(posedge clk) begin
    inject_mask_q <= cfg_inject_mask;
  end

  assign is_owner  = (owner_q == stage_q);
  assign is_reader = readers_q[stage_q];

  // Scan chains are stitched after placement, so the scan pins are unused
  assign scan_out = 2'b00;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_scan;
  assign unused_scan = ^{scan_en, test_mode, scan_in};
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Reset sweep of the tag macro
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sweep_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == INDEX_W'(SETS - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  assign cfg_init_done = init_done;

  // ==========================================================================
  // Macros
  // ==========================================================================
  csc_sram_256x64 u_tags (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  csc_sram_256x128 u_data0 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr[0]),
    .wdata (data_wdata[0]),
    .rdata (data_rdata[0])
  );

  csc_sram_256x128 u_data1 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr[1]),
    .wdata (data_wdata[1]),
    .rdata (data_rdata[1])
  );

  csc_sram_256x128 u_data2 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we[2]),
    .addr  (data_addr[2]),
    .wdata (data_wdata[2]),
    .rdata (data_rdata[2])
  );

  csc_sram_256x128 u_data3 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we[3]),
    .addr  (data_addr[3]),
    .wdata (data_wdata[3]),
    .rdata (data_rdata[3])
  );

  // Tag port: sweep, the L3 write of a fill or drop, else the L1 read
  always_comb begin
    tag_ce    = 1'b0;
    tag_we    = 1'b0;
    tag_addr  = l0.conn[INDEX_W-1:0];
    tag_wdata = l2_tag_word;
    if (!init_done) begin
      tag_ce    = 1'b1;
      tag_we    = 1'b1;
      tag_addr  = sweep_set;
      tag_wdata = '0;
    end else if (l2_tag_write) begin
      tag_ce   = 1'b1;
      tag_we   = 1'b1;
      tag_addr = l2.conn[INDEX_W-1:0];
    end else if (l0.valid) begin
      tag_ce = 1'b1;
    end
  end

  // ==========================================================================
  // Submodules
  // ==========================================================================
  csc_bank_dirty u_dirty (
    .clk         (clk),
    .rst_n         (rst_n_q),
    .read_set    (l0.conn[INDEX_W-1:0]),
    .write_valid (dirty_write),
    .write_set   (l1.conn[INDEX_W-1:0]),
    .write_way   (dirty_way),
    .write_value (dirty_value),
    .read_flags  (l1_dirty)
  );

  csc_bank_dchq u_dchq (
    .clk         (clk),
    .rst_n         (rst_n_q),
    .enable      (init_done),
    .dch_valid   (dch_valid),
    .dch_type    (dch_type),
    .dch_conn_id (dch_conn_id),
    .dch_way     (dch_way),
    .dch_data    (dch_data),
    .dch_ready   (dch_ready),
    .msg_valid   (msg_head_valid),
    .msg_type    (msg_head_type),
    .msg_conn    (msg_head_conn),
    .msg_data    (msg_head_data),
    .msg_pop     (msg_pop),
    .upd_valid   (upd_head_valid),
    .upd_conn    (upd_head_conn),
    .upd_way     (upd_head_way),
    .upd_word    (upd_head_word),
    .upd_flag    (upd_head_flag),
    .upd_keep    (upd_head_keep),
    .upd_pop     (upd_pop)
  );

  csc_bank_outq u_outq (
    .clk               (clk),
    .rst_n               (rst_n_q),
    .push              (out_push),
    .push_type         (l4.out_type),
    .push_conn         (l4.conn),
    .push_way          (l4.way),
    .push_victim_valid (l4.out_victim_valid),
    .push_victim_tag   (l4.out_victim_tag),
    .push_dirty        (l4.out_dirty),
    .push_held         (l4.out_held),
    .push_wb           (l4.out_wb),
    .push_data         (l5_data),
    .count             (out_count),
    .dreq_valid        (dreq_valid),
    .dreq_ready        (dreq_ready),
    .dreq_type         (dreq_type),
    .dreq_conn_id      (dreq_conn_id),
    .dreq_way          (dreq_way),
    .dreq_victim_valid (dreq_victim_valid),
    .dreq_victim_tag   (dreq_victim_tag),
    .dreq_dirty        (dreq_dirty),
    .dreq_held         (dreq_held),
    .dreq_word         (dreq_word),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_conn_id        (wb_conn_id),
    .wb_data           (wb_data)
  );

  // ==========================================================================
  // L0: lookup port or the internal operation promised a cycle ago
  // ==========================================================================
  always_comb begin
    if (slot_lookup_q) begin
      l0_next.valid     = lk_valid;
      l0_next.kind      = KIND_LOOKUP;
      l0_next.opcode    = lk_opcode;
      l0_next.conn      = lk_conn_id;
      l0_next.wdata     = lk_wdata;
      l0_next.replay    = 1'b0;
      l0_next.from_port = 1'b1;
      l0_next.entry     = '0;
    end else begin
      l0_next = internal_q;
    end
  end

  // L0 takes the pin through the slot multiplexer alone, and is cleared by
  // the slot registers, which reset
  always_ff @(posedge clk) begin
    l0 <= l0_next;
    l1 <= l0;
    if (!rst_n_q) begin
      l1.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // L2: tag compare, way select, miss table, forwarding
  // ==========================================================================
  logic [INDEX_W-1:0]    set1;
  logic [TAG_W-1:0]      tag1;
  logic [TAG_WORD_W-1:0] tag_word;
  logic                  tag_bypass;
  logic [WAYS-1:0]       way_valid;
  logic [WAYS-1:0]       way_match;
  logic [WAYS-1:0]       way_reserved;
  logic [WAYS-1:0]       way_protected;
  logic [WAYS-1:0]       way_hit;
  logic                  hit;
  logic [WAY_W-1:0]      hit_way;
  logic                  pending;
  logic                  pending_shared_valid;
  logic [WORD_W-1:0]     pending_shared_word;
  logic [MISS_W-1:0]     pending_head;
  logic                  pending_head_found;
  logic                  head_shared_valid;
  logic [WORD_W-1:0]     head_shared_word;
  logic [MISS_W-1:0]     tail_index;
  logic                  alloc_found;
  logic [MISS_W-1:0]     alloc_index;
  logic                  victim_found;
  logic [WAY_W-1:0]      victim_way;
  logic [WAYS-1:0]       fwd_snoop;

  // L2 effects on the tables
  logic                  l2_alloc;
  logic                  l2_alloc_head;
  logic [2:0]            l2_alloc_state;
  logic [WAY_W-1:0]      l2_alloc_way;
  logic                  l2_link;
  logic                  l2_fill;
  logic                  l2_retry_found;
  logic                  l2_retry_evict;
  logic                  l2_owner_word;
  logic [MISS_W-1:0]     l2_owner_entry;
  logic                  l2_cancel;
  logic [WAY_W-1:0]      l2_cancel_way;
  logic                  l2_rotate;

  assign set1 = l1.conn[INDEX_W-1:0];
  assign tag1 = l1.conn[CONN_W-1:INDEX_W];

  // Shared word of the fill's head, with a word landing in this cycle
  always_comb begin
    head_shared_valid = entry_shared_valid[l1.entry];
    head_shared_word  = entry_shared_word[l1.entry];
    if (owner_word_q && (owner_entry_q == l1.entry)) begin
      head_shared_valid = 1'b1;
      head_shared_word  = owner_shared_q;
    end
  end

  // Tag word, bypassing a tag write one stage ahead
  // The operation one ahead in the same set saw every earlier write, and its
  // own change is not in the macro yet
  always_ff @(posedge clk) begin
    tag_bypass <= l0.valid && l1.valid && (l0.conn[INDEX_W-1:0] == l1.conn[INDEX_W-1:0]);
  end

  always_comb begin
    tag_word = tag_rdata;
    if (tag_bypass) begin
      tag_word = l2_tag_word;
    end
  end

  // Ways: hit, reservation by a waiting fill
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic             field_valid;
      logic             field_parity;
      logic [TAG_W-1:0] field_tag;
      field_valid     = tag_word[TAG_FIELD_W*w + 15];
      field_parity    = tag_word[TAG_FIELD_W*w + 14];
      field_tag       = tag_word[TAG_FIELD_W*w +: TAG_W];
      way_valid[w]    = field_valid;
      way_match[w]    = field_valid && (field_parity == ^{field_valid, field_tag}) &&
                        (field_tag == tag1);
      way_reserved[w] = 1'b0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (entry_valid[e] && entry_head[e] &&
            ((entry_state[e] == ENTRY_WAIT_FILL) || (entry_state[e] == ENTRY_FILLING)) &&
            (entry_conn[e][INDEX_W-1:0] == set1) && (entry_way[e] == WAY_W'(w))) begin
          way_reserved[w] = 1'b1;
        end
      end
    end
  end

  assign way_hit = way_match & ~way_reserved;
  assign hit     = |way_hit;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        hit_way = WAY_W'(w);
      end
    end
  end

  // Miss table compare, chain tail, free entry
  always_comb begin
    pending              = 1'b0;
    pending_shared_valid = 1'b0;
    pending_shared_word  = '0;
    pending_head         = '0;
    pending_head_found   = 1'b0;
    tail_index           = '0;
    alloc_found          = 1'b0;
    alloc_index          = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (entry_valid[e] && (entry_conn[e] == l1.conn)) begin
        pending = 1'b1;
        if (!entry_has_next[e]) begin
          tail_index = MISS_W'(e);
        end
        if (entry_head[e]) begin
          pending_head_found   = 1'b1;
          pending_head         = MISS_W'(e);
          pending_shared_valid = entry_shared_valid[e];
          pending_shared_word  = entry_shared_word[e];
          if (owner_word_q && (owner_entry_q == MISS_W'(e))) begin
            pending_shared_valid = 1'b1;
            pending_shared_word  = owner_shared_q;
          end
        end
      end
    end
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        alloc_found = 1'b1;
        alloc_index = MISS_W'(e);
      end
    end
  end

  // Held lookups of the connection, and the newest held write's word 1
  assign l1_reentry = (l1.kind == KIND_LOOKUP) && !l1.replay && !l1.from_port;

  always_comb begin
    hold_match       = 1'b0;
    hold_write_found = 1'b0;
    hold_write_word  = '0;
    for (int h = 0; h < HOLD_ENTRIES; h++) begin
      if (hold_valid[h] && (hold_conn[h] == l1.conn)) begin
        hold_match = 1'b1;
        if (hold_opcode[h] == OP_WRITE) begin
          hold_write_found = 1'b1;
          hold_write_word  = hold_wdata[h][CTX_W-1:WORD_W];
        end
      end
    end
  end

  // The way whose chain is being replayed is not a victim until the chain
  // has left the table, so that no replay misses on it
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_protected[w] = job_active && (job_set == set1) && (job_way == WAY_W'(w));
    end
  end

  // Victim: an invalid way first, then round robin, both from rotate
  always_comb begin
    victim_found = 1'b0;
    victim_way   = '0;
    for (int i = WAYS - 1; i >= 0; i--) begin
      logic [WAY_W-1:0] candidate;
      candidate = rotate + WAY_W'(i);
      if (!way_reserved[candidate] && !way_protected[candidate]) begin
        victim_found = 1'b1;
        victim_way   = candidate;
      end
    end
    for (int i = WAYS - 1; i >= 0; i--) begin
      logic [WAY_W-1:0] candidate;
      candidate = rotate + WAY_W'(i);
      if (!way_reserved[candidate] && !way_protected[candidate] && !way_valid[candidate]) begin
        victim_way = candidate;
      end
    end
  end

  // Forwarding per way from L3 to L5
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fwd_snoop[w] = (l2.valid && l2.carries && (l2.conn[INDEX_W-1:0] == set1) &&
                      (l2.way == WAY_W'(w))) ||
                     (l3.valid && l3.carries && (l3.conn[INDEX_W-1:0] == set1) &&
                      (l3.way == WAY_W'(w))) ||
                     (l4.valid && l4.carries && (l4.conn[INDEX_W-1:0] == set1) &&
                      (l4.way == WAY_W'(w)));
    end
  end

  // Operation leaving L2
  always_comb begin
    logic [WAY_W-1:0] way;
    logic             needs_data;
    logic             drop;
    logic             allocate;

    l2_result.valid            = l1.valid;
    l2_result.conn             = l1.conn;
    l2_result.word0            = l1.wdata[WORD_W-1:0];
    l2_result.merge_word0      = 1'b0;
    l2_result.way              = hit_way;
    l2_result.carries          = 1'b0;
    l2_result.takes_pending    = 1'b0;
    l2_result.cancel           = 1'b0;
    l2_result.source           = SOURCE_NONE;
    l2_result.data             = l1.wdata;
    l2_result.replace_word1         = 1'b0;
    l2_result.word1    = '0;
    l2_result.insert           = 1'b0;
    l2_result.respond          = 1'b0;
    l2_result.hit              = 1'b0;
    l2_tag_write_next        = 1'b0;
    l2_tag_word_next         = tag_word;
    l2_result.has_out          = 1'b0;
    l2_result.out_type         = DREQ_MISS;
    l2_result.out_victim_valid = 1'b0;
    l2_result.out_victim_tag   = '0;
    l2_result.out_dirty        = 1'b0;
    l2_result.out_held         = 1'b0;
    l2_result.out_wb           = 1'b0;
    l2_send_update_next      = l1.valid && is_owner && l1.from_port &&
                               (l1.kind == KIND_LOOKUP) && (l1.opcode == OP_WRITE);

    l2_alloc       = 1'b0;
    l2_alloc_head  = 1'b0;
    l2_alloc_state = ENTRY_CHAINED;
    l2_alloc_way   = victim_way;
    l2_link        = 1'b0;
    l2_fill        = 1'b0;
    l2_retry_found = 1'b0;
    l2_retry_evict = 1'b0;
    l2_owner_word  = 1'b0;
    l2_owner_entry = pending_head;
    l2_cancel      = 1'b0;
    l2_cancel_way  = hit_way;
    l2_rotate      = 1'b0;
    l2_hold        = 1'b0;
    dirty_write    = 1'b0;
    dirty_way      = hit_way;
    dirty_value    = 1'b0;

    way        = hit_way;
    needs_data = 1'b0;
    drop       = 1'b0;
    allocate   = 1'b0;

    if (l1.valid) begin
      case (l1.kind)

        // Fill: install tag and data, then replay the chain
        KIND_FILL: begin
          way                   = entry_way[l1.entry];
          l2_result.way           = way;
          l2_result.carries       = 1'b1;
          l2_result.source        = SOURCE_KNOWN;
          l2_result.insert        = 1'b1;
          l2_tag_write_next     = 1'b1;
          l2_result.replace_word1 = is_reader && head_shared_valid;
          l2_result.word1         = head_shared_word;
          // Constant slices: a variable part-select on the left comes back
          // from Yosys as a select from a negative index, which Verilator
          // reads as zero
          for (int w = 0; w < WAYS; w++) begin
            if (way == WAY_W'(w)) begin
              l2_tag_word_next[TAG_FIELD_W*w +: TAG_FIELD_W] = {1'b1, ^{1'b1, tag1}, 2'b00, tag1};
            end
          end
          l2_fill       = 1'b1;
          l2_cancel     = 1'b1;
          l2_cancel_way = way;
          dirty_write   = 1'b1;
          dirty_way     = way;
          dirty_value   = 1'b0;
        end

        // Invalidation from the directory side
        KIND_INVAL: begin
          l2_result.has_out  = 1'b1;
          l2_result.out_type = DREQ_INVAL_ACK;
          if (hit) begin
            l2_result.out_held  = 1'b1;
            l2_result.out_dirty = l1_dirty[hit_way];
            l2_result.out_wb    = l1_dirty[hit_way];
            needs_data        = l1_dirty[hit_way];
            drop              = 1'b1;
          end
        end

        // Newest shared word of a held or chained connection
        KIND_REFRESH: begin
          l2_result.has_out  = 1'b1;
          l2_result.out_type = DREQ_REFRESH_ACK;
          if (hold_write_found) begin
            l2_result.out_held = 1'b1;
            l2_result.source   = SOURCE_KNOWN;
            l2_result.data     = {hold_write_word, WORD_W'(0)};
          end else if (pending) begin
            l2_result.out_held = pending_shared_valid;
            l2_result.source   = SOURCE_KNOWN;
            l2_result.data     = {pending_shared_word, WORD_W'(0)};
          end else if (hit) begin
            l2_result.out_held = 1'b1;
            needs_data       = 1'b1;
          end
        end

        // A miss that found every way reserved tries again. An evict that
        // leads a chain after an earlier evict finds nothing to drop.
        KIND_RETRY: begin
          if (l1.opcode == OP_EVICT) begin
            l2_retry_evict   = 1'b1;
            l2_result.respond = 1'b1;
            l2_result.source  = SOURCE_KNOWN;
            l2_result.data    = '0;
          end else if (victim_found) begin
            l2_retry_found           = 1'b1;
            l2_rotate                = 1'b1;
            way                      = victim_way;
            l2_result.way              = victim_way;
            l2_result.has_out          = 1'b1;
            l2_result.out_type         = DREQ_MISS;
            l2_result.out_victim_valid = way_valid[victim_way];
            l2_result.out_victim_tag   = tag_word[TAG_FIELD_W*victim_way +: TAG_W];
            l2_result.out_dirty        = way_valid[victim_way] && l1_dirty[victim_way];
            l2_result.out_wb           = way_valid[victim_way] && l1_dirty[victim_way];
            needs_data               = way_valid[victim_way] && l1_dirty[victim_way];
            l2_result.cancel         = 1'b1;
            dirty_write              = 1'b1;
            dirty_way                = victim_way;
            dirty_value              = 1'b0;
          end
        end

        default: begin
          if (l1.from_port && (hold_match || (pending && !alloc_found))) begin
            // held behind a held lookup of the connection, or for an entry
            l2_result.valid = 1'b0;
            l2_hold         = 1'b1;
          end else if (pending && !l1.replay) begin
            // chain behind the connection's last entry
            l2_result.valid = 1'b0;
            allocate      = 1'b1;
            l2_link       = 1'b1;
            l2_owner_word = is_owner && (l1.opcode == OP_WRITE);
          end else if (hit) begin
            // a replay or a lookup entering again answers with rsp_hit clear
            l2_result.respond = 1'b1;
            l2_result.hit     = l1.from_port;
            needs_data      = 1'b1;
            if (l1.opcode == OP_WRITE) begin
              l2_result.insert = 1'b1;
              dirty_write    = 1'b1;
              dirty_way      = hit_way;
              dirty_value    = 1'b1;
              if (!l1_dirty[hit_way]) begin
                l2_result.has_out  = 1'b1;
                l2_result.out_type = DREQ_DIRTY;
              end
              if (is_reader) begin
                l2_result.merge_word0 = 1'b1;
              end else begin
                needs_data = 1'b0;
              end
            end else if (l1.opcode == OP_EVICT) begin
              l2_result.has_out   = 1'b1;
              l2_result.out_type  = DREQ_EVICT;
              l2_result.out_dirty = l1_dirty[hit_way];
              l2_result.out_wb    = l1_dirty[hit_way];
              drop              = 1'b1;
            end
          end else if (l1.opcode == OP_EVICT) begin
            // neither held nor pending
            l2_result.respond = 1'b1;
            l2_result.source  = SOURCE_KNOWN;
            l2_result.data    = '0;
          end else if (l1.from_port && !alloc_found) begin
            l2_result.valid = 1'b0;
            l2_hold         = 1'b1;
          end else begin
            // first miss: reserve a victim, or wait for a way
            l2_result.valid  = 1'b0;
            allocate       = 1'b1;
            l2_alloc_head  = 1'b1;
            l2_owner_word  = is_owner && (l1.opcode == OP_WRITE);
            l2_owner_entry = alloc_index;
            if (victim_found) begin
              l2_result.valid            = 1'b1;
              l2_alloc_state           = ENTRY_WAIT_FILL;
              l2_rotate                = 1'b1;
              way                      = victim_way;
              l2_result.way              = victim_way;
              l2_result.has_out          = 1'b1;
              l2_result.out_type         = DREQ_MISS;
              l2_result.out_victim_valid = way_valid[victim_way];
              l2_result.out_victim_tag   = tag_word[TAG_FIELD_W*victim_way +: TAG_W];
              l2_result.out_dirty        = way_valid[victim_way] && l1_dirty[victim_way];
              l2_result.out_wb           = way_valid[victim_way] && l1_dirty[victim_way];
              needs_data               = way_valid[victim_way] && l1_dirty[victim_way];
              l2_result.cancel         = 1'b1;
              dirty_write              = 1'b1;
              dirty_way                = victim_way;
              dirty_value              = 1'b0;
            end else begin
              l2_alloc_state = ENTRY_WAIT_WAY;
            end
          end
        end
      endcase
    end

    // Data of the selected way
    if (needs_data) begin
      l2_result.carries       = 1'b1;
      l2_result.takes_pending = 1'b1;
      if (fwd_snoop[way]) begin
        l2_result.source = SOURCE_SNOOP;
      end else begin
        l2_result.source = SOURCE_READ;
      end
    end else if (l1.valid && (l1.kind == KIND_LOOKUP) && hit && (l1.opcode == OP_WRITE) &&
                 !(pending && !l1.replay)) begin
      // a write that keeps no copy needs no read
      l2_result.carries = 1'b1;
      l2_result.source  = SOURCE_KNOWN;
      l2_result.data    = l1.wdata;
    end

    // Drop of a held line: the tag word loses the way
    if (drop) begin
      l2_tag_write_next = 1'b1;
      for (int w = 0; w < WAYS; w++) begin
        if (hit_way == WAY_W'(w)) begin
          l2_tag_word_next[TAG_FIELD_W*w +: TAG_FIELD_W] = '0;
        end
      end
      l2_result.cancel  = 1'b1;
      dirty_write       = 1'b1;
      dirty_way         = hit_way;
      dirty_value       = 1'b0;
    end

    l2_alloc = allocate && alloc_found;
  end

  // ==========================================================================
  // Directory-side update beside the pipeline
  // ==========================================================================
  logic                  upd_active;
  logic [INDEX_W-1:0]    upd_set;
  logic [WAY_W-1:0]      upd_way;
  logic [WORD_W-1:0]     upd_word;
  logic                  upd_flag;
  logic [MISS_W-1:0]     upd_entry;
  logic                  upd_waiting;
  logic                  upd_reserved;
  logic                  upd_in_buffer;
  logic                  upd_pend_match;
  logic [PEND_W-1:0]     upd_pend_index;
  logic                  upd_pend_free;
  logic [PEND_W-1:0]     upd_pend_free_index;
  logic                  upd_take;
  logic                  upd_patch;
  logic                  upd_late_valid;
  logic [INDEX_W-1:0]    upd_late_set;
  logic [WAY_W-1:0]      upd_late_way;
  logic [WORD_W-1:0]     upd_late_word;

  assign upd_active = init_done && upd_head_valid;
  assign upd_set    = upd_head_conn[INDEX_W-1:0];
  assign upd_way    = upd_head_way;
  assign upd_word   = upd_head_word;
  assign upd_flag   = upd_head_flag;

  // A flagged word waits in the miss entry, and so does any word while the
  // connection's FILL is queued or on its way to L2; a reserved way's victim
  // is gone
  always_comb begin
    upd_waiting  = 1'b0;
    upd_reserved = 1'b0;
    upd_entry    = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      logic filling_now;
      filling_now = l1.valid && (l1.kind == KIND_FILL) && (l1.entry == MISS_W'(e));
      if (entry_valid[e] && entry_head[e] && !filling_now &&
          ((entry_state[e] == ENTRY_WAIT_WAY) || (entry_state[e] == ENTRY_WAIT_FILL) ||
           (entry_state[e] == ENTRY_FILLING))) begin
        if ((upd_flag || upd_head_keep || (entry_state[e] == ENTRY_FILLING)) &&
            (entry_conn[e] == upd_head_conn)) begin
          upd_waiting = 1'b1;
          upd_entry   = MISS_W'(e);
        end
        if ((entry_state[e] != ENTRY_WAIT_WAY) &&
            (entry_conn[e][INDEX_W-1:0] == upd_set) && (entry_way[e] == upd_way)) begin
          upd_reserved = 1'b1;
        end
      end
    end
  end

  always_comb begin
    upd_in_buffer       = 1'b0;
    upd_pend_match      = 1'b0;
    upd_pend_index      = '0;
    upd_pend_free       = 1'b0;
    upd_pend_free_index = '0;
    for (int b = 0; b < WBUF_ENTRIES; b++) begin
      if (buf_valid[b] && (buf_set[b] == upd_set) && (buf_way[b] == upd_way)) begin
        upd_in_buffer = 1'b1;
      end
    end
    for (int p = PEND_ENTRIES - 1; p >= 0; p--) begin
      if (pend_valid[p] && (pend_set[p] == upd_set) && (pend_way[p] == upd_way)) begin
        upd_pend_match = 1'b1;
        upd_pend_index = PEND_W'(p);
      end
      // an entry whose update read completes now takes the next update
      if (!pend_valid[p] || (rmw_complete && (rmw_index == PEND_W'(p)))) begin
        upd_pend_free       = 1'b1;
        upd_pend_free_index = PEND_W'(p);
      end
    end
  end

  assign upd_take  = upd_active &&
                     (upd_waiting || upd_reserved || upd_in_buffer || upd_pend_match ||
                      upd_pend_free);
  assign upd_patch = upd_take && !upd_waiting && !upd_reserved;
  assign upd_pop   = upd_take;

  // Patch of an operation that carries the same set and way
  function automatic logic upd_hits(input logic valid, input logic carries,
                                     input logic [INDEX_W-1:0] set, input logic [WAY_W-1:0] way);
    return upd_patch && valid && carries && (set == upd_set) && (way == upd_way);
  endfunction

  // Snoop of the operation that finished L5 in the last cycle
  function automatic logic snoop_hits(input logic valid, input logic [1:0] source,
                                       input logic [INDEX_W-1:0] set, input logic [WAY_W-1:0] way);
    return valid && (source == SOURCE_SNOOP) && l5_valid && (l5_set == set) && (l5_way == way);
  endfunction

  // ==========================================================================
  // L3 to L5 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    upd_late_valid <= upd_patch;
    upd_late_set   <= upd_set;
    upd_late_way   <= upd_way;
    upd_late_word  <= upd_word;
    if (!rst_n_q) begin
      upd_late_valid <= 1'b0;
    end
  end

  always_comb begin
    // L2 to L3: a pending update of the set and way, then the update of the
    // last cycle, which reaches the operation then in L2
    l3_next = l2;
    for (int p = 0; p < PEND_ENTRIES; p++) begin
      if (pend_valid[p] && l2.takes_pending && (pend_set[p] == l2.conn[INDEX_W-1:0]) &&
          (pend_way[p] == l2.way)) begin
        l3_next.replace_word1 = 1'b1;
        l3_next.word1         = pend_word[p];
      end
    end
    if (snoop_hits(l2.valid, l2.source, l2.conn[INDEX_W-1:0], l2.way)) begin
      l3_next.data = l5_data_q;
    end
    if (l3_buffer_hit) begin
      l3_next.source = SOURCE_KNOWN;
      l3_next.data   = l3_buffer_data;
    end
    if (upd_late_valid && l3_next.valid && l3_next.carries &&
        (l3_next.conn[INDEX_W-1:0] == upd_late_set) && (l3_next.way == upd_late_way)) begin
      l3_next.replace_word1 = 1'b1;
      l3_next.word1         = upd_late_word;
    end
    if (upd_hits(l3_next.valid, l3_next.carries, l3_next.conn[INDEX_W-1:0], l3_next.way)) begin
      l3_next.replace_word1 = 1'b1;
      l3_next.word1         = upd_word;
    end
    l2_next = l2_result;
  end

  // L3 to L4: the macro read of the selected way
  always_comb begin
    logic [ENTRY_W-2:64] upper;
    logic [62:0]         lower;
    upper     = data_rdata[l3.way][ENTRY_W-2:64];
    lower     = data_rdata[l3.way][62:0];
    l4_raw    = {upper[119:64], lower[55:0]};
    l4_check0 = lower[62:56];
    l4_check1 = upper[126:120];
    l4_next   = l3;
    if (l3.source == SOURCE_READ) begin
      l4_next.data = l4_raw;
    end else if (snoop_hits(l3.valid, l3.source, l3.conn[INDEX_W-1:0], l3.way)) begin
      l4_next.data = l5_data_q;
    end
    if (upd_hits(l4_next.valid, l4_next.carries, l4_next.conn[INDEX_W-1:0], l4_next.way)) begin
      l4_next.replace_word1      = 1'b1;
      l4_next.word1 = upd_word;
    end
  end

  // L4 to L5: correction, forwarding, replace_word1, write merge
  always_comb begin
    l5_corrected = {correct(l4.data[CTX_W-1:WORD_W], syndrome1_q),
                    correct(l4.data[WORD_W-1:0], syndrome0_q)};
    l5_fix0      = (l4.source == SOURCE_READ) && syndrome0_q[6];
    l5_fix1      = (l4.source == SOURCE_READ) && syndrome1_q[6];
    l5_bad0      = (l4.source == SOURCE_READ) && detected(syndrome0_q);
    l5_bad1      = (l4.source == SOURCE_READ) && detected(syndrome1_q);
    l5_data      = l4.data;
    if (l4.source == SOURCE_READ) begin
      l5_data = l5_corrected;
    end else if (snoop_hits(l4.valid, l4.source, l4.conn[INDEX_W-1:0], l4.way)) begin
      l5_data = l5_data_q;
    end
    if (l4.replace_word1) begin
      l5_data[CTX_W-1:WORD_W] = l4.word1;
    end
    if (upd_hits(l4.valid, l4.carries, l4.conn[INDEX_W-1:0], l4.way)) begin
      l5_data[CTX_W-1:WORD_W] = upd_word;
    end
    if (l4.merge_word0) begin
      l5_data[WORD_W-1:0] = l4.word0;
    end
  end

  always_ff @(posedge clk) begin
    l2             <= l2_next;
    l2_tag_write   <= l2_tag_write_next;
    l2_tag_word    <= l2_tag_word_next;
    l2_send_update <= l2_send_update_next;
    l2_update_word <= l1.wdata[CTX_W-1:WORD_W];
    l3             <= l3_next;
    l4             <= l4_next;
    l5_valid       <= l4.valid && l4.carries;
    l5_set         <= l4.conn[INDEX_W-1:0];
    l5_way         <= l4.way;
    l5_data_q      <= l5_data;
    if (!rst_n_q) begin
      l2.valid       <= 1'b0;
      l2_tag_write   <= 1'b0;
      l2_send_update <= 1'b0;
      l3.valid       <= 1'b0;
      l4.valid       <= 1'b0;
      l5_valid       <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    syndrome0_q <= syndrome(l4_raw[WORD_W-1:0], l4_check0);
    syndrome1_q <= syndrome(l4_raw[CTX_W-1:WORD_W], l4_check1);
  end

  // ==========================================================================
  // Response register, request to the directory, owner update
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= l4.valid && l4.respond;
    end
  end

  always_ff @(posedge clk) begin
    rsp_conn_q <= l4.conn;
    rsp_hit_q  <= l4.hit;
    rsp_err_q  <= l5_bad0 || l5_bad1;
    rsp_data_q <= l5_data;
  end

  assign rsp_valid   = rsp_valid_q;
  assign rsp_conn_id = rsp_conn_q;
  assign rsp_hit     = rsp_hit_q;
  assign rsp_err     = rsp_err_q;
  assign rsp_data    = rsp_data_q;

  assign out_push = l4.valid && l4.has_out;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      dupd_valid_q <= 1'b0;
    end else begin
      dupd_valid_q <= l2_send_update;
    end
  end

  always_ff @(posedge clk) begin
    dupd_conn_q <= l2.conn;
    dupd_word_q <= l2_update_word;
  end

  assign dupd_valid   = dupd_valid_q;
  assign dupd_conn_id = dupd_conn_q;
  assign dupd_word    = dupd_word_q;

  // ==========================================================================
  // Data macro ports: L3 read, buffer drain, update read
  // ==========================================================================
  logic [WAYS-1:0]       drain_valid;
  logic [WAYS-1:0]       drain_pick;
  logic [WBUF_W-1:0]     drain_pick_index [WAYS];
  logic [WBUF_ENTRIES-1:0] drain_pick_one [WAYS];
  logic [INDEX_W-1:0]    drain_pick_set   [WAYS];
  logic [CTX_W-1:0]      drain_pick_data  [WAYS];
  logic [WAYS-1:0]       drain_pick_changed;
  logic [WAYS-1:0]       drain_a_valid;
  logic [WBUF_W-1:0]     drain_a_index    [WAYS];
  logic [INDEX_W-1:0]    drain_a_set      [WAYS];
  logic [CTX_W-1:0]      drain_a_data     [WAYS];
  logic [WAYS-1:0]       drain_q_valid;
  logic [WBUF_W-1:0]     drain_q_index    [WAYS];
  logic [INDEX_W-1:0]    drain_q_set      [WAYS];
  logic [ENTRY_W-1:0]    drain_q_data     [WAYS];
  logic [WAYS-1:0]       drain_a_move;
  logic [WAYS-1:0]       inject_way;
  logic [WBUF_ENTRIES-1:0] buf_changed;
  logic                  rmw_issue;
  logic [PEND_W-1:0]     rmw_issue_index;
  logic                  pend_done;
  logic                  pend_found;
  logic [2:0]            pend_left;
  logic                  update_hold;
  logic [WBUF_ENTRIES-1:0] pend_match [PEND_ENTRIES];
  logic [PEND_ENTRIES-1:0] pend_hit;
  logic [PEND_ENTRIES-1:0] pend_queued;
  logic [WBUF_ENTRIES-1:0] pend_done_match;
  logic [PEND_W-1:0]     pend_done_index;
  logic [4:0]            writes_in_flight;

  // L3 takes a buffer entry of its set and way, else reads the macro
  always_comb begin
    l3_buffer_hit  = 1'b0;
    l3_buffer_data = '0;
    for (int b = 0; b < WBUF_ENTRIES; b++) begin
      if (buf_valid[b] && (buf_set[b] == l2.conn[INDEX_W-1:0]) && (buf_way[b] == l2.way)) begin
        l3_buffer_hit  = l2.valid && (l2.source == SOURCE_READ);
        l3_buffer_data = l3_buffer_data | buf_data[b];
      end
    end
  end

  // The macro port is kept for the L3 read whether or not the buffer serves it
  assign read_candidate = l2.valid && (l2.source == SOURCE_READ);
  assign read_valid     = read_candidate && !l3_buffer_hit;
  assign read_way       = l2.way;

  // Entries that a writer changes in this cycle. A drain that writes such an
  // entry writes its old data and leaves it in the buffer, to be chosen
  // again; keeping the change off the write enable keeps the inbound queue's
  // head off the macro ports.
  always_comb begin
    for (int b = 0; b < WBUF_ENTRIES; b++) begin
      logic same_upd;
      logic same_pend;
      logic same_rmw;
      logic same_insert;
      same_upd    = upd_active && !upd_waiting && !upd_reserved &&
                    (buf_set[b] == upd_set) && (buf_way[b] == upd_way);
      same_pend   = pend_done && pend_done_match[b];
      same_rmw    = rmw_complete && (buf_set[b] == rmw_set) && (buf_way[b] == rmw_way);
      same_insert = l4.valid && l4.insert && (buf_set[b] == l4.conn[INDEX_W-1:0]) &&
                    (buf_way[b] == l4.way);
      buf_changed[b] = buf_valid[b] && (same_upd || same_pend || same_rmw || same_insert);
    end
  end

  // Drain, first step: each macro chooses its lowest entry not on its way
  // and reads it through a one-hot select, which keeps a priority chain off
  // the 112-bit multiplexer
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [WBUF_ENTRIES-1:0] eligible;
      logic                    lower;
      for (int b = 0; b < WBUF_ENTRIES; b++) begin
        eligible[b] = buf_valid[b] && (buf_way[b] == WAY_W'(w)) &&
                      !(drain_q_valid[w] && (drain_q_index[w] == WBUF_W'(b))) &&
                      !(drain_a_valid[w] && (drain_a_index[w] == WBUF_W'(b)));
      end
      lower               = 1'b0;
      drain_pick_index[w] = '0;
      drain_pick_set[w]   = '0;
      drain_pick_data[w]  = '0;
      for (int b = 0; b < WBUF_ENTRIES; b++) begin
        drain_pick_one[w][b] = eligible[b] && !lower;
        lower                = lower || eligible[b];
        if (drain_pick_one[w][b]) begin
          drain_pick_index[w] = drain_pick_index[w] | WBUF_W'(b);
          drain_pick_set[w]   = drain_pick_set[w] | buf_set[b];
          drain_pick_data[w]  = drain_pick_data[w] | buf_data[b];
        end
      end
      drain_pick[w]         = lower;
      drain_pick_changed[w] = (drain_pick_one[w] & buf_changed) != '0;
    end
  end

  // Drain, last step: write when L3 leaves the macro idle and no update
  // read of the same set and way is on its way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      drain_valid[w] = drain_q_valid[w] &&
                       !(read_candidate && (read_way == WAY_W'(w))) &&
                       !(rmw_busy && (drain_q_set[w] == rmw_set) && (rmw_way == WAY_W'(w))) &&
                       !(rmw_issue && (pend_way[rmw_issue_index] == WAY_W'(w)));
      drain_a_move[w] = !drain_q_valid[w] || drain_valid[w];
    end
  end

  always_comb begin
    for (int b = 0; b < WBUF_ENTRIES; b++) begin
      buf_live[b] = buf_valid[b];
      for (int w = 0; w < WAYS; w++) begin
        if (drain_valid[w] && (drain_q_index[w] == WBUF_W'(b)) && !buf_changed[b]) begin
          buf_live[b] = 1'b0;
        end
      end
    end
  end

  // Drain registers: the chosen entry, then the encoded entry. Either is
  // dropped when a writer changes its entry in the cycle it is taken or later.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (!drain_a_valid[w] || drain_a_move[w]) begin
        drain_a_valid[w] <= drain_pick[w] && !drain_pick_changed[w];
        drain_a_index[w] <= drain_pick_index[w];
        drain_a_set[w]   <= drain_pick_set[w];
        drain_a_data[w]  <= drain_pick_data[w];
      end else if (buf_changed[drain_a_index[w]]) begin
        drain_a_valid[w] <= 1'b0;
      end
      if (drain_a_move[w]) begin
        drain_q_valid[w] <= drain_a_valid[w] && !buf_changed[drain_a_index[w]];
        drain_q_index[w] <= drain_a_index[w];
        drain_q_set[w]   <= drain_a_set[w];
        drain_q_data[w]  <= {1'b0, encode(drain_a_data[w][CTX_W-1:WORD_W]),
                             drain_a_data[w][CTX_W-1:WORD_W],
                             1'b0, encode(drain_a_data[w][WORD_W-1:0]),
                             drain_a_data[w][WORD_W-1:0]};
      end else if (buf_changed[drain_q_index[w]]) begin
        drain_q_valid[w] <= 1'b0;
      end
    end
    if (!rst_n_q) begin
      drain_a_valid <= '0;
      drain_q_valid <= '0;
    end
  end

  // Writes that may still enter the buffer
  always_comb begin
    writes_in_flight = '0;
    if (slot_lookup_q || (internal_q.valid && ((internal_q.kind == KIND_FILL) ||
                          (internal_q.opcode == OP_WRITE)))) begin
      writes_in_flight = writes_in_flight + 1'b1;
    end
    if (l0.valid && ((l0.kind == KIND_FILL) || (l0.opcode == OP_WRITE))) begin
      writes_in_flight = writes_in_flight + 1'b1;
    end
    if (l1.valid && ((l1.kind == KIND_FILL) || (l1.opcode == OP_WRITE))) begin
      writes_in_flight = writes_in_flight + 1'b1;
    end
    if (l2.valid && l2.insert) begin
      writes_in_flight = writes_in_flight + 1'b1;
    end
    if (l3.valid && l3.insert) begin
      writes_in_flight = writes_in_flight + 1'b1;
    end
    if (l4.valid && l4.insert) begin
      writes_in_flight = writes_in_flight + 1'b1;
    end
    if (rmw_busy) begin
      writes_in_flight = writes_in_flight + 1'b1;
    end
  end

  always_comb begin
    buf_free = '0;
    for (int b = 0; b < WBUF_ENTRIES; b++) begin
      if (!buf_valid[b]) begin
        buf_free = buf_free + 1'b1;
      end
    end
  end

  // Pending update: an entry patches a buffer entry of its set and way when
  // one exists; otherwise the lowest other than the one in flight whose
  // macro L3 leaves idle reads it, one read per cycle
  always_comb begin
    pend_found      = 1'b0;
    pend_done       = 1'b0;
    pend_done_index = '0;
    rmw_issue_index = '0;
    for (int p = PEND_ENTRIES - 1; p >= 0; p--) begin
      pend_hit[p] = 1'b0;
      for (int b = 0; b < WBUF_ENTRIES; b++) begin
        pend_match[p][b] = pend_valid[p] && buf_valid[b] && (buf_set[b] == pend_set[p]) &&
                           (buf_way[b] == pend_way[p]);
        pend_hit[p]      = pend_hit[p] || pend_match[p][b];
      end
      pend_queued[p] = pend_valid[p] && !pend_wait[p] && !(rmw_busy && (rmw_index == PEND_W'(p)));
      if (pend_queued[p] && !(read_candidate && (read_way == pend_way[p]))) begin
        pend_found      = 1'b1;
        rmw_issue_index = PEND_W'(p);
      end
      if (pend_hit[p]) begin
        pend_done       = 1'b1;
        pend_done_index = PEND_W'(p);
      end
    end
    pend_done_match = pend_match[pend_done_index];
  end

  assign rmw_issue = pend_found && !pend_hit[rmw_issue_index] &&
                     (buf_free >= writes_in_flight + 5'd2);

  // The lookup port and chain replays are held while two entries would
  // still wait for their update read after this cycle, so that L3 leaves
  // every macro idle from the fourth cycle on. A later hold would keep an
  // update at the inbound queue's head for longer than the spare cycles of
  // the update latency. Entries that wait for their line or match a buffer
  // entry need no macro cycle and leave on their own.
  always_comb begin
    pend_left = '0;
    for (int p = 0; p < PEND_ENTRIES; p++) begin
      if (pend_valid[p] && !pend_wait[p] && !pend_hit[p] &&
          !(rmw_busy && (rmw_index == PEND_W'(p)))) begin
        pend_left = pend_left + 1'b1;
      end
    end
    if (rmw_issue) begin
      pend_left = pend_left - 1'b1;
    end
  end

  assign update_hold = (pend_left >= 3'd2);

  // Drain data; an armed injection flips chosen check bits of the
  // lowest-numbered macro with an encoded entry, which keeps the choice off
  // the drain decision's path
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      inject_way[w] = drain_q_valid[w];
      for (int v = 0; v < w; v++) begin
        if (drain_q_valid[v]) begin
          inject_way[w] = 1'b0;
        end
      end
      data_wdata[w] = drain_q_data[w];
      if (inject_armed && inject_way[w]) begin
        data_wdata[w][62:56]   = drain_q_data[w][62:56] ^ inject_mask[6:0];
        data_wdata[w][126:120] = drain_q_data[w][126:120] ^ inject_mask[13:7];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic reads;
      logic updates;
      reads        = read_valid && (read_way == WAY_W'(w));
      updates      = rmw_issue && (pend_way[rmw_issue_index] == WAY_W'(w));
      data_ce[w]   = reads || drain_valid[w] || updates;
      data_we[w]   = drain_valid[w];
      data_addr[w] = pend_set[rmw_issue_index];
      if (read_candidate && (read_way == WAY_W'(w))) begin
        data_addr[w] = l2.conn[INDEX_W-1:0];
      end else if (drain_q_valid[w] && !(rmw_issue && (pend_way[rmw_issue_index] == WAY_W'(w)))) begin
        data_addr[w] = drain_q_set[w];
      end
    end
  end

  // ECC injection arms on the pulse and fires on the chosen macro's write
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      inject_armed <= 1'b0;
    end else if (inject_valid_q) begin
      inject_armed <= 1'b1;
    end else if ((drain_valid & inject_way) != '0) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid_q) begin
      inject_mask <= inject_mask_q;
    end
  end

  // ==========================================================================
  // Read-modify-write of a pending update
  // ==========================================================================
  assign rmw_entry    = data_rdata[rmw_way][62:0];
  assign rmw_syndrome = syndrome(rmw_entry[WORD_W-1:0], rmw_entry[62:56]);
  assign rmw_word0    = correct(rmw_entry[WORD_W-1:0], rmw_syndrome);
  assign rmw_fix      = rmw_complete && rmw_syndrome[6];
  assign rmw_bad      = rmw_complete && detected(rmw_syndrome);
  // A cancel in this same cycle leaves an entry for a line that a fill or a
  // drop has replaced; the fill's own entry later overwrites it whole.
  assign rmw_complete = rmw_busy && pend_valid[rmw_index];

  // ==========================================================================
  // Write buffer
  // ==========================================================================
  // Free entries for the two writers, taken from the registered state
  always_comb begin
    insert_free  = '0;
    rmw_free     = '0;
    insert_match = '0;
    rmw_match    = '0;
    for (int b = WBUF_ENTRIES - 1; b >= 0; b--) begin
      if (!buf_valid[b]) begin
        insert_free = WBUF_W'(b);
      end
    end
    for (int b = 0; b < WBUF_ENTRIES; b++) begin
      if (!buf_valid[b]) begin
        rmw_free = WBUF_W'(b);
      end
      insert_match[b] = buf_valid[b] && (buf_set[b] == l4.conn[INDEX_W-1:0]) &&
                        (buf_way[b] == l4.way);
      rmw_match[b]    = buf_valid[b] && (buf_set[b] == rmw_set) && (buf_way[b] == rmw_way);
    end
  end

  // A read-modify-write that meets an L5 entry of its set and way leaves it
  // alone, because that entry already carries the pending word.
  assign insert_new = l4.valid && l4.insert && (insert_match == '0);
  assign rmw_same   = l4.valid && l4.insert && (l4.conn[INDEX_W-1:0] == rmw_set) &&
                      (l4.way == rmw_way);
  assign rmw_new    = rmw_complete && !rmw_same && (rmw_match == '0);

  always_comb begin
    for (int b = 0; b < WBUF_ENTRIES; b++) begin
      buf_valid_next[b] = buf_live[b];
      buf_set_next[b]   = buf_set[b];
      buf_way_next[b]   = buf_way[b];
      buf_data_next[b]  = buf_data[b];

      // a pending update completed by the entry, then the read-modify-write
      // result where the entry exists, then an update patch, which is newer
      // than any word the pending table holds for the same set and way
      if (pend_done && pend_done_match[b]) begin
        buf_data_next[b][CTX_W-1:WORD_W] = pend_word[pend_done_index];
      end
      if (rmw_complete && !rmw_same && rmw_match[b]) begin
        buf_data_next[b][CTX_W-1:WORD_W] = pend_word[rmw_index];
      end
      if (upd_patch && buf_valid[b] && (buf_set[b] == upd_set) && (buf_way[b] == upd_way)) begin
        buf_data_next[b][CTX_W-1:WORD_W] = upd_word;
      end
      if (rmw_new && (rmw_free == WBUF_W'(b))) begin
        buf_valid_next[b] = 1'b1;
        buf_set_next[b]   = rmw_set;
        buf_way_next[b]   = rmw_way;
        buf_data_next[b]  = {pend_word[rmw_index], rmw_word0};
      end

      // L5 entry, merged with an entry of the same set and way
      if (l4.valid && l4.insert && insert_match[b]) begin
        buf_data_next[b] = l5_data;
      end
      if (insert_new && (insert_free == WBUF_W'(b))) begin
        buf_valid_next[b] = 1'b1;
        buf_set_next[b]   = l4.conn[INDEX_W-1:0];
        buf_way_next[b]   = l4.way;
        buf_data_next[b]  = l5_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int b = 0; b < WBUF_ENTRIES; b++) begin
        buf_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < WBUF_ENTRIES; b++) begin
        buf_valid[b] <= buf_valid_next[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < WBUF_ENTRIES; b++) begin
      buf_set[b]  <= buf_set_next[b];
      buf_way[b]  <= buf_way_next[b];
      buf_data[b] <= buf_data_next[b];
    end
  end

  // ==========================================================================
  // Pending-update table
  // ==========================================================================
  // An update that meets an operation in L1 to L3 that will enter the whole
  // line in the buffer (a fill at L1, an insert at L2 or L3) takes an entry
  // that waits for that buffer entry and never reads its macro: the row may
  // still hold the line that the fill replaces, or no written entry at all,
  // whose check bits would count as a corrected word.
  assign upd_line_coming =
      (l2_cancel && (set1 == upd_set) && (l2_cancel_way == upd_way)) ||
      (l2.valid && l2.insert && (l2.conn[INDEX_W-1:0] == upd_set) && (l2.way == upd_way)) ||
      (l3.valid && l3.insert && (l3.conn[INDEX_W-1:0] == upd_set) && (l3.way == upd_way));

  always_comb begin
    for (int p = 0; p < PEND_ENTRIES; p++) begin
      pend_valid_next[p] = pend_valid[p];
      pend_set_next[p]   = pend_set[p];
      pend_way_next[p]   = pend_way[p];
      pend_word_next[p]  = pend_word[p];
      pend_wait_next[p]  = pend_wait[p];
    end
    rmw_busy_next  = rmw_issue;
    rmw_index_next = rmw_issue ? rmw_issue_index : rmw_index;

    // completed
    if (rmw_complete) begin
      pend_valid_next[rmw_index] = 1'b0;
    end
    if (pend_done) begin
      pend_valid_next[pend_done_index] = 1'b0;
    end

    // a fill of the way cancels it at L2, a drop at L3 after taking its word
    for (int p = 0; p < PEND_ENTRIES; p++) begin
      logic fill_cancel;
      logic drop_cancel;
      fill_cancel = l2_cancel && (pend_set[p] == set1) && (pend_way[p] == l2_cancel_way);
      drop_cancel = l2.valid && l2.cancel && (pend_set[p] == l2.conn[INDEX_W-1:0]) &&
                    (pend_way[p] == l2.way);
      if (pend_valid[p] && (fill_cancel || drop_cancel)) begin
        pend_valid_next[p] = 1'b0;
        if (rmw_issue && (rmw_issue_index == PEND_W'(p))) begin
          rmw_busy_next = 1'b0;
        end
      end
    end

    // a new update, merged with one for the same set and way; an update that
    // patches a buffer entry also replaces an older word still pending for
    // the line, which would otherwise complete over it later
    if (upd_patch && upd_pend_match) begin
      // merged, or made valid again where the entry completes in this cycle
      pend_valid_next[upd_pend_index] = 1'b1;
      pend_word_next[upd_pend_index]  = upd_word;
      pend_wait_next[upd_pend_index]  = pend_wait[upd_pend_index] || upd_line_coming;
    end else if (upd_patch && !upd_in_buffer) begin
      pend_valid_next[upd_pend_free_index] = 1'b1;
      pend_set_next[upd_pend_free_index]   = upd_set;
      pend_way_next[upd_pend_free_index]   = upd_way;
      pend_word_next[upd_pend_free_index]  = upd_word;
      pend_wait_next[upd_pend_free_index]  = upd_line_coming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int p = 0; p < PEND_ENTRIES; p++) begin
        pend_valid[p] <= 1'b0;
      end
      rmw_busy <= 1'b0;
    end else begin
      for (int p = 0; p < PEND_ENTRIES; p++) begin
        pend_valid[p] <= pend_valid_next[p];
      end
      rmw_busy <= rmw_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PEND_ENTRIES; p++) begin
      pend_set[p]  <= pend_set_next[p];
      pend_way[p]  <= pend_way_next[p];
      pend_word[p] <= pend_word_next[p];
      pend_wait[p] <= pend_wait_next[p];
    end
    rmw_index <= rmw_index_next;
    if (rmw_issue) begin
      rmw_set <= pend_set[rmw_issue_index];
      rmw_way <= pend_way[rmw_issue_index];
    end
  end

  // ==========================================================================
  // Miss table and the L0 slot
  // ==========================================================================
  logic                  job_ready;
  logic                  retry_ready;
  logic [MISS_W-1:0]     retry_index;
  logic                  fill_found;
  logic [MISS_W-1:0]     fill_index;
  logic                  message_ready;
  logic                  tag_bubble;
  logic [3:0]            ops_in_flight;
  logic [2:0]            allocs_in_flight;
  logic                  room;
  logic                  room_next;
  logic                  miss_room;
  logic                  miss_room_next;
  logic [2:0]            miss_room_late;
  logic                  reentry_room;
  logic                  reentry_room_next;
  logic                  reentry_ready;
  logic                  lookup_allowed;
  logic                  take_internal;
  logic                  replay_ready;

  assign job_ready = job_active &&
                     (!entry_head[job_next] || (entry_state[job_next] == ENTRY_REPLAY));

  always_comb begin
    retry_ready = 1'b0;
    retry_index = '0;
    fill_found  = 1'b0;
    fill_index  = '0;
    entry_free  = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (entry_valid[e] && entry_head[e] && entry_retry[e] &&
          (entry_state[e] == ENTRY_WAIT_WAY)) begin
        retry_ready = 1'b1;
        retry_index = MISS_W'(e);
      end
      if (entry_valid[e] && entry_head[e] && (entry_state[e] == ENTRY_WAIT_FILL) &&
          (entry_conn[e] == msg_head_conn)) begin
        fill_found = 1'b1;
        fill_index = MISS_W'(e);
      end
    end
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (!entry_valid[e]) begin
        entry_free = entry_free + 1'b1;
      end
    end
  end

  assign message_ready = !job_active && msg_head_valid;

  // Next slot: an empty one after a tag write, replays and messages first.
  // No lookup enters while a chain is replayed, since a lookup that reached
  // L2 after its connection's last entry had left would pass the replays.
  assign tag_bubble = l0.valid && ((l0.kind == KIND_FILL) || (l0.kind == KIND_INVAL) ||
                                   ((l0.kind == KIND_LOOKUP) && (l0.opcode == OP_EVICT)));

  always_comb begin
    ops_in_flight    = 4'(slot_lookup_q || internal_q.valid) + 4'(l0.valid) + 4'(l1.valid) +
                       4'(l2.valid && l2.has_out) + 4'(l3.valid && l3.has_out) +
                       4'(l4.valid && l4.has_out);
    room_next        = (buf_free >= writes_in_flight + 5'd3) &&
                       (4'(OUT_ENTRIES) - out_count >= ops_in_flight + 4'd2);
    lookup_allowed   = enable_q && (dupd_ready_q || !is_owner) && miss_room && !update_hold;
    replay_ready     = job_ready && !update_hold;
    reentry_ready    = hold_valid[0] && !hold_issued && !job_active && reentry_room && !update_hold;
    take_internal    = init_done && !tag_bubble && room &&
                       (replay_ready || retry_ready || reentry_ready || message_ready);
    slot_lookup_next = init_done && !tag_bubble && room && !take_internal && lookup_allowed &&
                       !job_active;
  end

  // Internal operation for the next slot
  always_comb begin
    internal_next           = '0;
    internal_next.kind      = KIND_LOOKUP;
    internal_next.from_port = 1'b0;
    msg_pop                 = 1'b0;
    if (take_internal) begin
      if (replay_ready) begin
        internal_next.valid  = 1'b1;
        internal_next.kind   = KIND_LOOKUP;
        internal_next.opcode = entry_opcode[job_next];
        internal_next.conn   = entry_conn[job_next];
        internal_next.wdata  = entry_wdata[job_next];
        internal_next.replay = 1'b1;
        internal_next.entry  = job_next;
      end else if (retry_ready) begin
        internal_next.valid  = 1'b1;
        internal_next.kind   = KIND_RETRY;
        internal_next.opcode = entry_opcode[retry_index];
        internal_next.conn   = entry_conn[retry_index];
        internal_next.entry  = retry_index;
      end else if (reentry_ready) begin
        internal_next.valid  = 1'b1;
        internal_next.kind   = KIND_LOOKUP;
        internal_next.opcode = hold_opcode[0];
        internal_next.conn   = hold_conn[0];
        internal_next.wdata  = hold_wdata[0];
      end else begin
        msg_pop              = 1'b1;
        internal_next.conn   = msg_head_conn;
        internal_next.wdata  = msg_head_data;
        internal_next.entry  = fill_index;
        case (msg_head_type)
          DCH_FILL: begin
            internal_next.valid = fill_found;
            internal_next.kind  = KIND_FILL;
          end
          DCH_INVAL: begin
            internal_next.valid = 1'b1;
            internal_next.kind  = KIND_INVAL;
          end
          default: begin
            internal_next.valid = 1'b1;
            internal_next.kind  = KIND_REFRESH;
          end
        endcase
      end
    end
  end

  // Miss table room. A lookup slot needs a free entry beyond the one the
  // operation at L2 takes, and no held lookup. Lookups in flight may then
  // find the table full at L2: such a lookup, and every later one of its
  // connection, is held and enters again from the internal register once
  // the exact count below leaves it an entry. The count that let a lookup
  // in only with an entry for every lookup in flight held hits to a quarter
  // of the slots per free entry.
  // Lookups held in one episode: those promised in the two cycles before
  // the table fills and the one at L2 then, so HOLD_ENTRIES is 3.
  always_comb begin
    logic [1:0] late_allocs;
    allocs_in_flight = 3'(l0.valid && (l0.kind == KIND_LOOKUP)) +
                       3'(slot_lookup_q || (internal_q.valid && (internal_q.kind == KIND_LOOKUP)));
    late_allocs      = 2'(l2_alloc) +
                       2'(slot_lookup_next || (internal_next.valid && (internal_next.kind == KIND_LOOKUP)));
    miss_room_late   = '0;
    for (int late = 0; late < 3; late++) begin
      miss_room_late[late] = (4'(entry_free) >= 4'(allocs_in_flight) + 4'(late) + 4'd1);
    end
    reentry_room_next = miss_room_late[late_allocs];
    miss_room_next    = !hold_valid[0] && (entry_free > (MISS_W + 1)'(l2_alloc));
  end

  // Room is judged a cycle early, so that the free counts stay off the slot
  // decision's path; the buffer and queue counts carry one operation more
  always_ff @(posedge clk) begin
    room         <= room_next;
    miss_room    <= miss_room_next;
    reentry_room <= reentry_room_next;
    if (!rst_n_q) begin
      room         <= 1'b0;
      miss_room    <= 1'b0;
      reentry_room <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    slot_lookup_q <= slot_lookup_next;
    internal_q    <= internal_next;
    if (!rst_n_q) begin
      slot_lookup_q    <= 1'b0;
      internal_q.valid <= 1'b0;
    end
  end

  assign lk_ready = slot_lookup_q;

  // Held lookups: a lookup from the port that is held joins the end, and
  // the one entering again leaves at L2. The exact count gives that one an
  // entry, so it is never held again. The data is written into the first
  // free entry for every lookup at L2, which keeps the late hold decision
  // on the three valid bits alone.
  logic                    hold_push;
  logic                    hold_pop;
  logic [HOLD_ENTRIES-1:0] hold_first_free;

  assign hold_push = l1.valid && l2_hold;
  assign hold_pop  = l1.valid && l1_reentry;

  always_comb begin
    for (int h = 0; h < HOLD_ENTRIES; h++) begin
      hold_first_free[h] = !hold_valid[h] && ((h == 0) || hold_valid[(h == 0) ? 0 : h - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int h = 0; h < HOLD_ENTRIES; h++) begin
        hold_valid[h] <= 1'b0;
      end
      hold_issued <= 1'b0;
    end else begin
      for (int h = 0; h < HOLD_ENTRIES; h++) begin
        if (hold_pop) begin
          hold_valid[h] <= (h < HOLD_ENTRIES - 1) && hold_valid[(h < HOLD_ENTRIES - 1) ? h + 1 : h];
        end else if (hold_push && hold_first_free[h]) begin
          hold_valid[h] <= 1'b1;
        end
      end
      if (take_internal && !replay_ready && !retry_ready && reentry_ready) begin
        hold_issued <= 1'b1;
      end else if (hold_pop) begin
        hold_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOLD_ENTRIES; h++) begin
      if (hold_pop) begin
        if (h < HOLD_ENTRIES - 1) begin
          hold_conn[h]   <= hold_conn[(h < HOLD_ENTRIES - 1) ? h + 1 : h];
          hold_opcode[h] <= hold_opcode[(h < HOLD_ENTRIES - 1) ? h + 1 : h];
          hold_wdata[h]  <= hold_wdata[(h < HOLD_ENTRIES - 1) ? h + 1 : h];
        end
      end else if (l1.valid && l1.from_port && hold_first_free[h]) begin
        hold_conn[h]   <= l1.conn;
        hold_opcode[h] <= l1.opcode;
        hold_wdata[h]  <= l1.wdata;
      end
    end
  end

  // Miss table next state: L2 first, then the slot, then updates
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      entry_valid_next[e]        = entry_valid[e];
      entry_conn_next[e]         = entry_conn[e];
      entry_opcode_next[e]       = entry_opcode[e];
      entry_wdata_next[e]        = entry_wdata[e];
      entry_head_next[e]         = entry_head[e];
      entry_state_next[e]        = entry_state[e];
      entry_way_next[e]          = entry_way[e];
      entry_has_next_next[e]     = entry_has_next[e];
      entry_next_next[e]         = entry_next[e];
      entry_shared_valid_next[e] = entry_shared_valid[e];
      entry_shared_word_next[e]  = entry_shared_word[e];
      entry_retry_next[e]        = entry_retry[e];
    end
    job_active_next = job_active;
    job_next_next   = job_next;
    more            = entry_has_next[job_next] || (l2_link && l2_alloc && (tail_index == job_next));
    following       = (l2_link && l2_alloc && (tail_index == job_next)) ? alloc_index :
                                                                          entry_next[job_next];
    rotate_next     = l2_rotate ? (rotate + 1'b1) : rotate;

    // L2: new entry, link, fill, retry, owner's newest word
    if (l2_alloc) begin
      entry_valid_next[alloc_index]        = 1'b1;
      entry_conn_next[alloc_index]         = l1.conn;
      entry_opcode_next[alloc_index]       = l1.opcode;
      entry_wdata_next[alloc_index]        = l1.wdata;
      entry_head_next[alloc_index]         = l2_alloc_head;
      entry_state_next[alloc_index]        = l2_alloc_state;
      entry_way_next[alloc_index]          = l2_alloc_way;
      entry_has_next_next[alloc_index]     = 1'b0;
      entry_shared_valid_next[alloc_index] = 1'b0;
      entry_retry_next[alloc_index]        = 1'b0;
    end
    if (l2_link && l2_alloc) begin
      entry_has_next_next[tail_index] = 1'b1;
      entry_next_next[tail_index]     = alloc_index;
    end
    if (owner_word_q) begin
      entry_shared_valid_next[owner_entry_q] = 1'b1;
      entry_shared_word_next[owner_entry_q]  = owner_shared_q;
    end
    if (l2_fill) begin
      entry_state_next[l1.entry] = ENTRY_REPLAY;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (entry_valid[e] && entry_head[e] && (entry_state[e] == ENTRY_WAIT_WAY) &&
            (entry_conn[e][INDEX_W-1:0] == set1)) begin
          entry_retry_next[e] = 1'b1;
        end
      end
    end
    // A reader's word from before its new miss is older than the fill that
    // the miss brings, so it is dropped. The owner keeps its own newest write.
    if (l2_retry_found) begin
      entry_state_next[l1.entry] = ENTRY_WAIT_FILL;
      entry_way_next[l1.entry]   = victim_way;
      if (!is_owner) begin
        entry_shared_valid_next[l1.entry] = 1'b0;
      end
    end
    // The new head keeps the shared word that the evict held, with an owner
    // word landing in this cycle
    if (l2_retry_evict) begin
      entry_valid_next[l1.entry] = 1'b0;
      if (entry_has_next[l1.entry]) begin
        entry_head_next[entry_next[l1.entry]]         = 1'b1;
        entry_state_next[entry_next[l1.entry]]        = ENTRY_WAIT_WAY;
        entry_retry_next[entry_next[l1.entry]]        = 1'b1;
        entry_shared_valid_next[entry_next[l1.entry]] = head_shared_valid;
        entry_shared_word_next[entry_next[l1.entry]]  = head_shared_word;
      end
    end

    // Slot: a replay leaves its entry, a fill starts the job
    if (take_internal) begin
      if (replay_ready) begin
        entry_valid_next[job_next] = 1'b0;
        job_next_next = following;
        if (!more) begin
          job_active_next = 1'b0;
        end else if (entry_opcode[job_next] == OP_EVICT) begin
          // the evict drops the line, so the rest of the chain misses again
          // and waits, led by its next request, for a retry
          job_active_next                 = 1'b0;
          entry_head_next[following]      = 1'b1;
          entry_state_next[following]     = ENTRY_WAIT_WAY;
          entry_retry_next[following]     = 1'b1;
          entry_shared_valid_next[following] = job_shared_valid || owner_job_q;
          entry_shared_word_next[following]  = owner_job_q ? owner_shared_q : job_shared_word;
        end
      end else if (retry_ready) begin
        entry_retry_next[retry_index] = 1'b0;
      end else if (!reentry_ready && (msg_head_type == DCH_FILL) && fill_found) begin
        entry_state_next[fill_index] = ENTRY_FILLING;
        job_active_next              = 1'b1;
        job_next_next                = fill_index;
      end
    end

    // Update for a waiting connection
    if (upd_take && upd_waiting) begin
      entry_shared_valid_next[upd_entry] = 1'b1;
      entry_shared_word_next[upd_entry]  = upd_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        entry_valid[e] <= 1'b0;
      end
      job_active <= 1'b0;
      rotate     <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        entry_valid[e] <= entry_valid_next[e];
      end
      job_active <= job_active_next;
      rotate     <= rotate_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      entry_conn[e]         <= entry_conn_next[e];
      entry_opcode[e]       <= entry_opcode_next[e];
      entry_wdata[e]        <= entry_wdata_next[e];
      entry_head[e]         <= entry_head_next[e];
      entry_state[e]        <= entry_state_next[e];
      entry_way[e]          <= entry_way_next[e];
      entry_has_next[e]     <= entry_has_next_next[e];
      entry_next[e]         <= entry_next_next[e];
      entry_shared_valid[e] <= entry_shared_valid_next[e];
      entry_shared_word[e]  <= entry_shared_word_next[e];
      entry_retry[e]        <= entry_retry_next[e];
    end
    job_next <= job_next_next;
    if (take_internal && !replay_ready && !retry_ready && !reentry_ready &&
        (msg_head_type == DCH_FILL)) begin
      job_set  <= msg_head_conn[INDEX_W-1:0];
      job_way  <= entry_way[fill_index];
      job_conn <= msg_head_conn;
    end
    // the head's newest word is taken when its fill passes L2, then each
    // newer chained word of the owner while the chain is replayed
    if (owner_job_q) begin
      job_shared_valid <= 1'b1;
      job_shared_word  <= owner_shared_q;
    end else if (l2_fill) begin
      job_shared_valid <= head_shared_valid;
      job_shared_word  <= head_shared_word;
    end
  end

  // The owner's newest chained word lands a cycle after L2, which keeps the
  // late allocation off the shared-word registers; readers at L2 bypass it
  always_ff @(posedge clk) begin
    owner_word_q   <= l2_owner_word && l2_alloc && (l2_alloc_head || pending_head_found);
    owner_job_q    <= l2_owner_word && l2_alloc && job_active && (l1.conn == job_conn);
    owner_entry_q  <= l2_owner_entry;
    owner_shared_q <= l1.wdata[CTX_W-1:WORD_W];
    if (!rst_n_q) begin
      owner_word_q <= 1'b0;
      owner_job_q  <= 1'b0;
    end
  end

  // ==========================================================================
  // ECC word counts of each cycle
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cfg_ecc_corrected <= '0;
      cfg_ecc_detected  <= '0;
    end else begin
      cfg_ecc_corrected <= 2'(l4.valid && l5_fix0) + 2'(l4.valid && l5_fix1) + 2'(rmw_fix);
      cfg_ecc_detected  <= 2'(l4.valid && l5_bad0) + 2'(l4.valid && l5_bad1) + 2'(rmw_bad);
    end
  end

  // ==========================================================================
  // Misses of the connection that CONN_INVAL names
  // ==========================================================================
  // Entries of the connection join the wait only in the four cycles after
  // the start, which cover every lookup accepted up to the write. Later
  // misses of the connection never join, so traffic on it cannot hold the
  // invalidation back. A held lookup present in those cycles is marked, and
  // waits as well, and the entry that it allocates when it enters again
  // joins the wait at that L2.
  localparam logic [2:0] INVAL_WINDOW = 3'd4;

  logic [CONN_W-1:0]       inval_conn_q;
  logic [2:0]              inval_window_q;
  logic                    inval_window;
  logic [MISS_ENTRIES-1:0] inval_wait_q;
  logic [MISS_ENTRIES-1:0] inval_wait_next;
  logic [MISS_ENTRIES-1:0] inval_join_q;
  logic [HOLD_ENTRIES-1:0] inval_held_q;
  logic                    inval_held_wait;

  assign inval_window = (inval_window_q != '0);

  always_ff @(posedge clk) begin
    inval_conn_q <= cfg_inval_conn_id;
  end

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      inval_wait_next[e] = entry_valid[e] && (entry_conn[e] == inval_conn_q) &&
                           (inval_wait_q[e] || inval_join_q[e] || inval_window);
    end
    inval_held_wait = 1'b0;
    for (int h = 0; h < HOLD_ENTRIES; h++) begin
      if (hold_valid[h] && inval_held_q[h] && (hold_conn[h] == inval_conn_q)) begin
        inval_held_wait = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      inval_window_q    <= '0;
      inval_wait_q      <= '0;
      inval_join_q      <= '0;
      inval_held_q      <= '0;
      cfg_inval_pending <= 1'b0;
    end else begin
      if (cfg_inval_start) begin
        inval_window_q <= INVAL_WINDOW;
      end else if (inval_window) begin
        inval_window_q <= inval_window_q - 3'd1;
      end
      for (int h = 0; h < HOLD_ENTRIES; h++) begin
        if (hold_pop) begin
          inval_held_q[h] <= ((h < HOLD_ENTRIES - 1) && inval_held_q[(h < HOLD_ENTRIES - 1) ? h + 1 : h]) ||
                             inval_window;
        end else if (hold_push && hold_first_free[h]) begin
          inval_held_q[h] <= inval_window;
        end else begin
          inval_held_q[h] <= inval_held_q[h] || inval_window;
        end
      end
      inval_join_q <= '0;
      if (hold_pop && l2_alloc && inval_held_q[0]) begin
        inval_join_q[alloc_index] <= 1'b1;
      end
      inval_wait_q      <= inval_wait_next;
      cfg_inval_pending <= |inval_wait_next || inval_held_wait;
    end
  end

endmodule
