// ============================================================================
// csc_dir_engine.sv : directory pipeline, tracker actions and eviction
// ============================================================================

module csc_dir_engine
  import csc_pkg::*;
#(
  parameter int REQUEST_W = 96
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // Settings
  input  logic [1:0]                     owner,
  input  logic [NUM_STAGES-1:0]          readers,
  input  logic                           inval_valid,
  input  logic [CONN_W-1:0]              inval_conn_id,
  output logic                           inval_busy,
  output logic                           init_done,

  // Bank requests
  input  logic [NUM_STAGES-1:0]          request_valid,
  input  logic [NUM_STAGES*REQUEST_W-1:0] request_data,
  output logic [NUM_STAGES-1:0]          request_pop,

  // Owner updates
  input  logic                           update_valid,
  input  logic [CONN_W-1:0]              update_conn_id,
  input  logic [WORD_W-1:0]              update_word,
  output logic                           update_issue,
  output logic                           update_commit,
  output logic                           update_rewind,
  output logic                           hold,

  // Staging and fill beats
  input  logic [TRACKER_ENTRIES-1:0]     staging_busy,
  input  logic                           beat_valid,
  input  logic [TRACKER_W-1:0]           beat_index,

  // Channel state, registered
  input  logic [NUM_STAGES-1:0]          channel_ready,

  // Directory macros
  output logic                           sram_ce,
  output logic                           sram_we,
  output logic [INDEX_W-1:0]             sram_addr,
  output logic [2*ENTRY_W-1:0]           sram_wdata,
  input  logic [2*ENTRY_W-1:0]           sram_rdata,

  // Messages to the banks
  output logic [NUM_STAGES-1:0]          dch_valid,
  output logic [2*NUM_STAGES-1:0]        dch_type,
  output logic [NUM_STAGES*CONN_W-1:0]   dch_conn_id,
  output logic [NUM_STAGES*WAY_W-1:0]    dch_way,
  output logic [NUM_STAGES*WORD_W-1:0]   dch_word,
  output logic [NUM_STAGES-1:0]          dch_owner_word,

  // Staging read and memory requests
  output logic                           stg_rd_valid,
  output logic [TRACKER_W-1:0]           stg_rd_index,
  output logic                           mreq_valid,
  output logic [TRACKER_W-1:0]           mreq_index,
  output logic [CONN_W-1:0]              mreq_conn_id
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam logic [2:0] WORK_UPDATE      = 3'd0;
  localparam logic [2:0] WORK_MISS        = 3'd1;
  localparam logic [2:0] WORK_EVICT       = 3'd2;
  localparam logic [2:0] WORK_DIRTY       = 3'd3;
  localparam logic [2:0] WORK_INVAL_ACK   = 3'd4;
  localparam logic [2:0] WORK_REFRESH_ACK = 3'd5;
  localparam logic [2:0] WORK_TRACK       = 3'd6;
  localparam logic [2:0] WORK_CONN_INVAL  = 3'd7;

  localparam logic [2:0] T_NOWAY   = 3'd0;
  localparam logic [2:0] T_MEMORY  = 3'd1;
  localparam logic [2:0] T_BEAT    = 3'd2;
  localparam logic [2:0] T_REFRESH = 3'd3;
  localparam logic [2:0] T_FILL    = 3'd4;

  // Other-work requesters: banks 0 to 3, tracker, CONN_INVAL
  localparam int REQUESTERS = NUM_STAGES + 2;
  localparam int SOURCE_TRACK = NUM_STAGES;
  localparam int SOURCE_CFG   = NUM_STAGES + 1;

  // Starvation limit of other work behind updates
  localparam logic [2:0] WAIT_LIMIT = 3'd7;

  // Directory way fields
  localparam int F_VALID    = 12;
  localparam int F_PRESENCE = 13;
  localparam int F_DIRTY    = 17;
  localparam int F_WAY      = 21;
  localparam int F_FILL     = 29;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  logic [NUM_STAGES-1:0] owner_mask;
  logic [NUM_STAGES-1:0] reader_mask;

  assign owner_mask  = NUM_STAGES'(1) << owner;
  assign reader_mask = readers & ~owner_mask;

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------
  logic               sweeping;
  logic [INDEX_W-1:0] sweep_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
      init_done   <= 1'b0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == INDEX_W'(SETS - 1)) begin
        sweeping  <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request fields
  // --------------------------------------------------------------------------
  logic [2:0]          req_type        [NUM_STAGES];
  logic [CONN_W-1:0]   req_conn_id     [NUM_STAGES];
  logic [WAY_W-1:0]    req_way         [NUM_STAGES];
  logic                req_victim_valid[NUM_STAGES];
  logic [TAG_W-1:0]    req_victim_tag  [NUM_STAGES];
  logic                req_dirty       [NUM_STAGES];
  logic                req_held        [NUM_STAGES];
  logic [WORD_W-1:0]   req_word        [NUM_STAGES];

  always_comb begin
    for (int b = 0; b < NUM_STAGES; b++) begin
      req_type[b]         = request_data[REQUEST_W*b +: 3];
      req_conn_id[b]      = request_data[REQUEST_W*b + 3 +: CONN_W];
      req_way[b]          = request_data[REQUEST_W*b + 23 +: WAY_W];
      req_victim_valid[b] = request_data[REQUEST_W*b + 25];
      req_victim_tag[b]   = request_data[REQUEST_W*b + 26 +: TAG_W];
      req_dirty[b]        = request_data[REQUEST_W*b + 38];
      req_held[b]         = request_data[REQUEST_W*b + 39];
      req_word[b]         = request_data[REQUEST_W*b + 40 +: WORD_W];
    end
  end

  // --------------------------------------------------------------------------
  // Operation register (read stage)
  // --------------------------------------------------------------------------
  logic                        op_valid;
  logic [2:0]                  op_code;
  logic [1:0]                  op_bank;
  logic [CONN_W-1:0]           op_conn_id;
  logic [WAY_W-1:0]            op_way;
  logic                        op_victim_valid;
  logic [TAG_W-1:0]            op_victim_tag;
  logic                        op_dirty;
  logic                        op_held;
  logic [WORD_W-1:0]           op_word;
  logic                        op_track_valid;
  logic [2:0]                  op_track_state;
  logic [NUM_STAGES-1:0]       op_track_mask;
  logic [2*NUM_STAGES-1:0]     op_track_way;
  logic                        op_track_dropped;
  logic                        op_commit;

  // --------------------------------------------------------------------------
  // Eviction register and CONN_INVAL request
  // --------------------------------------------------------------------------
  logic                    evictor_busy;
  logic [CONN_W-1:0]       evictor_conn_id;
  logic [DIR_WAY_W-1:0]    evictor_way;
  logic [NUM_STAGES-1:0]   evictor_due;
  logic                    evictor_cfg;
  logic                    cfg_pending;
  logic [CONN_W-1:0]       cfg_conn_id;

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------
  logic [TRACKER_ENTRIES-1:0]  action_request;
  logic [TRACKER_ENTRIES-1:0]  action_pick;
  logic [TRACKER_ENTRIES-1:0]  action_select;
  logic [CONN_W-1:0]           pick_conn_id;
  logic                        action_valid;
  logic [CONN_W-1:0]           action_conn_id;
  logic [CONN_W-1:0]           action_entry_conn_id;
  logic [2:0]                  action_state;
  logic [NUM_STAGES-1:0]       action_mask;
  logic [2*NUM_STAGES-1:0]     action_way;
  logic                        action_dropped;
  logic [TRACKER_ENTRIES-1:0]  track_hit;
  logic [TRACKER_ENTRIES-1:0]  track_victim_hit;
  logic [TRACKER_ENTRIES-1:0]  entry_select;
  logic                        entry_valid;
  logic [2:0]                  entry_state;
  logic [NUM_STAGES-1:0]       entry_mask;
  logic [2*NUM_STAGES-1:0]     entry_way;
  logic                        entry_dropped;
  logic                        entry_newer;
  logic                        entry_again;
  logic [TRACKER_W-1:0]        entry_index;
  logic                        free_valid;
  logic [TRACKER_W-1:0]        free_index;
  logic                        cmd_alloc;
  logic [2:0]                  cmd_alloc_state;
  logic                        cmd_add_bank;
  logic                        cmd_set_state;
  logic [2:0]                  cmd_new_state;
  logic                        cmd_clear_flags;
  logic                        cmd_set_newer;
  logic                        cmd_set_again;
  logic                        cmd_release;
  logic [TRACKER_ENTRIES-1:0]  cmd_drop_select;
  logic [CONN_W-1:0]           victim_conn_id;
  logic                        commit;

  assign victim_conn_id = {op_victim_tag, op_conn_id[INDEX_W-1:0]};
  // Each connection has one entry at most, so the compare also finds the
  // entry of a tracker action, whose connection it carries.
  assign entry_select   = track_hit;

  csc_dir_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .owner_mask       (owner_mask),
    .reader_mask      (reader_mask),
    .channel_ready    (channel_ready),
    .evictor_idle     (~evictor_busy),
    .staging_busy     (staging_busy),
    .action_request   (action_request),
    .pick_select      (action_pick),
    .pick_conn_id     (pick_conn_id),
    .grant_select     (action_select),
    .grant_valid      (action_valid),
    .grant_conn_id    (action_entry_conn_id),
    .grant_state      (action_state),
    .grant_mask       (action_mask),
    .grant_way        (action_way),
    .grant_dropped    (action_dropped),
    .lookup_conn_id   (op_conn_id),
    .lookup_victim_id (victim_conn_id),
    .hit              (track_hit),
    .victim_hit       (track_victim_hit),
    .select           (entry_select),
    .entry_valid      (entry_valid),
    .entry_state      (entry_state),
    .entry_mask       (entry_mask),
    .entry_way        (entry_way),
    .entry_dropped    (entry_dropped),
    .entry_newer      (entry_newer),
    .entry_again      (entry_again),
    .entry_index      (entry_index),
    .free_valid       (free_valid),
    .free_index       (free_index),
    .alloc            (commit & cmd_alloc),
    .alloc_conn_id    (op_conn_id),
    .alloc_state      (cmd_alloc_state),
    .add_bank         (commit & cmd_add_bank),
    .add_bank_index   (op_bank),
    .add_bank_way     (op_way),
    .set_state        (commit & cmd_set_state),
    .new_state        (cmd_new_state),
    .clear_flags      (commit & cmd_clear_flags),
    .set_newer        (commit & cmd_set_newer),
    .set_again        (commit & cmd_set_again),
    .release_entry    (commit & cmd_release),
    .drop_select      (commit ? cmd_drop_select : '0),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index)
  );

  // --------------------------------------------------------------------------
  // Grant stage
  // --------------------------------------------------------------------------
  // Updates go first. An update is granted without a look at the channels,
  // and one that fails because a bank it goes to is full is granted again
  // only once those banks are ready, so a reader that the update does not
  // go to never delays it. Other work waits for a cycle without a
  // grantable update and is taken round-robin. Other work
  // is not granted behind an operation that may change tracker state, so it
  // sees the state its predecessor left. An operation's macro write is held
  // in the pending register from the cycle after its decision until a cycle
  // without an update read, so an update never waits for a write. An update
  // read of the held set takes it from the pending register.
  logic                     grant_allowed;
  logic                     other_allowed;
  logic                     pending_valid;
  logic [INDEX_W-1:0]       pending_index;
  logic [DIR_FIELD_W-2:0]   pending_way [DIR_WAYS];
  logic                     update_ready;
  logic [NUM_STAGES-1:0]    update_blocked;
  logic [REQUESTERS-1:0]    other_request;
  logic [REQUESTERS-1:0]    other_grant;
  logic [2:0]               round_robin;
  logic                     grant_update;
  logic                     grant_other;
  logic                     squash;
  logic [TRACKER_ENTRIES-1:0] track_mask;
  logic [2:0]               wait_count;
  logic [1:0]               hold_count;
  logic                     other_waiting;

  assign grant_allowed = init_done;
  assign other_allowed = grant_allowed & ~pending_valid & ~(op_valid & (op_code != WORK_UPDATE));
  assign squash        = op_valid & ~op_commit;
  assign update_ready  = update_valid & ((update_blocked & ~channel_ready) == '0);

  // A REFRESH_ACK also waits until no update is queued, so every update
  // that arrived before it is forwarded first.
  always_comb begin
    for (int b = 0; b < NUM_STAGES; b++) begin
      other_request[b] = request_valid[b]
                       & ((req_type[b] != DREQ_REFRESH_ACK)
                          || (((reader_mask & ~channel_ready) == '0) && !update_valid));
    end
    other_request[SOURCE_TRACK] = (action_select != '0);
    other_request[SOURCE_CFG]   = cfg_pending & ~evictor_busy;
  end

  // Round-robin among other work
  always_comb begin
    logic                  found;
    logic [REQUESTERS-1:0] upper;
    upper       = other_request & ~((REQUESTERS'(1) << round_robin) - 1'b1);
    other_grant = '0;
    found       = 1'b0;
    for (int s = 0; s < REQUESTERS; s++) begin
      if (!found && upper[s]) begin
        other_grant[s] = 1'b1;
        found          = 1'b1;
      end
    end
    for (int s = 0; s < REQUESTERS; s++) begin
      if (!found && other_request[s]) begin
        other_grant[s] = 1'b1;
        found          = 1'b1;
      end
    end
  end

  // Round-robin among tracker entries. The pick and its connection are
  // registered, so that the address path starts at flip-flops. The entry is
  // read again at the grant, and the operation does nothing when the entry
  // no longer holds that connection.
  always_comb begin
    logic [TRACKER_ENTRIES-1:0] upper;
    upper = action_request & track_mask;
    if (upper != '0) begin
      action_pick = upper & (~upper + 1'b1);
    end else begin
      action_pick = action_request & (~action_request + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_select <= '0;
    end else if (grant_other && other_grant[SOURCE_TRACK]) begin
      action_select <= '0;
    end else begin
      action_select <= action_pick;
    end
  end

  always_ff @(posedge clk) begin
    action_conn_id <= pick_conn_id;
  end

  assign grant_update = grant_allowed & update_ready;
  assign grant_other  = other_allowed & ~update_ready & (other_request != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
      track_mask  <= '1;
    end else if (grant_other && !squash) begin
      for (int s = 0; s < REQUESTERS; s++) begin
        if (other_grant[s]) begin
          round_robin <= (s == REQUESTERS - 1) ? 3'd0 : 3'(s + 1);
        end
      end
      if (other_grant[SOURCE_TRACK]) begin
        track_mask <= ~(action_select | (action_select - 1'b1));
      end
    end
  end

  // Owner hold: other work that has waited behind updates for eight cycles
  // lowers dupd_ready for two cycles, which leaves two update slots free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      hold_count <= '0;
    end else begin
      if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end
      if (grant_other || !other_waiting) begin
        wait_count <= '0;
      end else if (grant_update) begin
        if (wait_count == WAIT_LIMIT) begin
          wait_count <= '0;
          hold_count <= 2'd2;
        end else begin
          wait_count <= wait_count + 3'd1;
        end
      end
    end
  end

  assign other_waiting = (request_valid != '0) | (action_select != '0) | (cfg_pending & ~evictor_busy)
                       | pending_valid;
  assign hold          = (hold_count != 2'd0);

  assign update_issue  = grant_update & ~squash;
  assign update_rewind = squash;
  assign update_commit = op_valid & op_commit & (op_code == WORK_UPDATE);

  // Granted operation
  logic [2:0]          grant_code;
  logic [1:0]          grant_bank;
  logic [CONN_W-1:0]   grant_conn_id;

  always_comb begin
    grant_code    = WORK_UPDATE;
    grant_bank    = '0;
    grant_conn_id = update_conn_id;
    if (!grant_update) begin
      for (int b = 0; b < NUM_STAGES; b++) begin
        if (other_grant[b]) begin
          grant_bank    = 2'(b);
          grant_conn_id = req_conn_id[b];
          case (req_type[b])
            DREQ_MISS:        grant_code = WORK_MISS;
            DREQ_EVICT:       grant_code = WORK_EVICT;
            DREQ_DIRTY:       grant_code = WORK_DIRTY;
            DREQ_REFRESH_ACK: grant_code = WORK_REFRESH_ACK;
            default:          grant_code = WORK_INVAL_ACK;
          endcase
        end
      end
      if (other_grant[SOURCE_TRACK]) begin
        grant_code    = WORK_TRACK;
        grant_conn_id = action_conn_id;
      end
      if (other_grant[SOURCE_CFG]) begin
        grant_code    = WORK_CONN_INVAL;
        grant_conn_id = cfg_conn_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= (grant_update | grant_other) & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    op_code         <= grant_code;
    op_bank         <= grant_bank;
    op_conn_id      <= grant_conn_id;
    op_way          <= req_way[grant_bank];
    op_victim_valid <= req_victim_valid[grant_bank];
    op_victim_tag   <= req_victim_tag[grant_bank];
    op_dirty        <= req_dirty[grant_bank];
    op_held         <= req_held[grant_bank];
    op_word         <= grant_update ? update_word : req_word[grant_bank];
    op_track_valid   <= action_valid & (action_entry_conn_id == action_conn_id);
    op_track_state   <= action_state;
    op_track_mask    <= action_mask;
    op_track_way     <= action_way;
    op_track_dropped <= action_dropped;
  end

  // --------------------------------------------------------------------------
  // Directory set as read
  // --------------------------------------------------------------------------
  logic [DIR_FIELD_W-1:0]  way_old   [DIR_WAYS];
  logic [DIR_WAYS-1:0]     way_valid;
  logic [DIR_WAYS-1:0]     way_fill;
  logic [NUM_STAGES-1:0]   way_presence [DIR_WAYS];
  logic [DIR_WAYS-1:0]     conn_match;
  logic [DIR_WAYS-1:0]     victim_match;
  logic [DIR_WAYS-1:0]     free_way;
  logic [DIR_WAYS-1:0]     candidate_way;
  logic [DIR_WAYS-1:0]     evictor_way_select;
  logic                    conn_found;
  logic [NUM_STAGES-1:0]   conn_presence;
  logic [2*NUM_STAGES-1:0] conn_bank_way;
  logic                    conn_fill;
  logic [NUM_STAGES-1:0]   candidate_presence;
  logic [2*NUM_STAGES-1:0] candidate_bank_way;
  logic [TAG_W-1:0]        candidate_tag;
  logic [DIR_WAY_W-1:0]    candidate_index;
  logic                    way_taken;
  logic                    forward;
  logic                    evicting_conn;
  logic                    acked_conn;

  // The connection is being evicted exactly when its way is the evictor's.
  assign evicting_conn = ((conn_match & evictor_way_select) != '0);
  assign acked_conn    = evictor_busy & (evictor_conn_id == op_conn_id);
  assign way_taken     = conn_found ? ~evicting_conn : (free_way != '0);

  always_comb begin
    logic found_free;
    logic found_candidate;
    conn_presence      = '0;
    conn_bank_way      = '0;
    conn_fill          = 1'b0;
    candidate_presence = '0;
    candidate_bank_way = '0;
    candidate_tag      = '0;
    candidate_index    = '0;
    free_way           = '0;
    candidate_way      = '0;
    found_free         = 1'b0;
    found_candidate    = 1'b0;
    for (int w = 0; w < DIR_WAYS; w++) begin
      way_old[w]      = forward ? {1'b0, pending_way[w]} : sram_rdata[DIR_FIELD_W*w +: DIR_FIELD_W];
      way_valid[w]    = way_old[w][F_VALID];
      way_fill[w]     = way_old[w][F_FILL];
      way_presence[w] = way_old[w][F_PRESENCE +: NUM_STAGES];
      conn_match[w]   = way_valid[w] & (way_old[w][TAG_W-1:0] == op_conn_id[CONN_W-1:INDEX_W]);
      victim_match[w] = way_valid[w] & (way_old[w][TAG_W-1:0] == op_victim_tag);
      evictor_way_select[w] = evictor_busy
                            & (evictor_way == DIR_WAY_W'(w))
                            & (evictor_conn_id[INDEX_W-1:0] == op_conn_id[INDEX_W-1:0]);
      if (conn_match[w]) begin
        conn_presence = conn_presence | way_presence[w];
        conn_bank_way = conn_bank_way | way_old[w][F_WAY +: 2*NUM_STAGES];
        conn_fill     = conn_fill | way_fill[w];
      end
      if (!found_free && !way_valid[w]) begin
        free_way[w] = 1'b1;
        found_free  = 1'b1;
      end
      if (!found_candidate && way_valid[w] && !way_fill[w]) begin
        candidate_way[w]   = 1'b1;
        candidate_presence = way_presence[w];
        candidate_bank_way = way_old[w][F_WAY +: 2*NUM_STAGES];
        candidate_tag      = way_old[w][TAG_W-1:0];
        candidate_index    = DIR_WAY_W'(w);
        found_candidate    = 1'b1;
      end
    end
    conn_found = (conn_match != '0);
  end

  // --------------------------------------------------------------------------
  // Operation
  // --------------------------------------------------------------------------
  logic [DIR_FIELD_W-1:0]  way_new [DIR_WAYS];
  logic                    write_set;
  logic [NUM_STAGES-1:0]   targets;
  logic [NUM_STAGES-1:0]   message_valid;
  logic [1:0]              message_type;
  logic [CONN_W-1:0]       message_conn_id;
  logic [2*NUM_STAGES-1:0] message_way;
  logic [NUM_STAGES-1:0]   message_flag;
  logic                    need_entry;
  logic                    send_mreq;
  logic [TRACKER_W-1:0]    send_mreq_index;
  logic                    send_fill;
  logic                    evictor_start;
  logic                    evictor_ack;
  logic                    evictor_done;
  logic                    cfg_done;
  logic [NUM_STAGES-1:0]   bank_bit;

  assign bank_bit = NUM_STAGES'(1) << op_bank;

  always_comb begin
    for (int w = 0; w < DIR_WAYS; w++) begin
      way_new[w] = way_old[w];
    end
    write_set        = 1'b0;
    targets          = '0;
    message_valid    = '0;
    message_type     = DCH_UPD;
    message_conn_id  = op_conn_id;
    message_way      = '0;
    message_flag     = '0;
    need_entry       = 1'b0;
    send_mreq        = 1'b0;
    send_mreq_index  = entry_index;
    send_fill        = 1'b0;
    evictor_start    = 1'b0;
    evictor_ack      = 1'b0;
    evictor_done     = 1'b0;
    cfg_done         = 1'b0;
    cmd_alloc        = 1'b0;
    cmd_alloc_state  = T_MEMORY;
    cmd_add_bank         = 1'b0;
    cmd_set_state    = 1'b0;
    cmd_new_state    = T_MEMORY;
    cmd_clear_flags  = 1'b0;
    cmd_set_newer    = 1'b0;
    cmd_set_again    = 1'b0;
    cmd_release      = 1'b0;
    cmd_drop_select  = '0;

    case (op_code)

      // Forward to present readers and to waiting readers
      WORK_UPDATE: begin
        targets       = (conn_presence | (entry_valid ? entry_mask : '0)) & reader_mask;
        message_valid = targets;
        message_type  = DCH_UPD;
        message_flag  = entry_valid ? (entry_mask & reader_mask) : '0;
        for (int b = 0; b < NUM_STAGES; b++) begin
          message_way[2*b +: 2] = message_flag[b] ? entry_way[2*b +: 2] : conn_bank_way[2*b +: 2];
        end
        cmd_set_newer = entry_valid & (entry_state == T_REFRESH);
      end

      // Drop the victim, then join or start the connection's fill. The
      // way is taken whether or not the connection has a tracker entry, so
      // the macro write waits for no compare.
      WORK_MISS: begin
        write_set = 1'b1;
        for (int w = 0; w < DIR_WAYS; w++) begin
          if (op_victim_valid && victim_match[w]) begin
            way_new[w][F_PRESENCE + int'(op_bank)] = 1'b0;
            way_new[w][F_DIRTY + int'(op_bank)]    = 1'b0;
            if ((way_new[w][F_PRESENCE +: NUM_STAGES] == '0) && !way_fill[w] && !evictor_way_select[w]) begin
              way_new[w] = '0;
            end
          end
          if (conn_match[w] && !evicting_conn) begin
            way_new[w][F_FILL] = 1'b1;
          end
          if (!conn_found && free_way[w]) begin
            way_new[w]            = '0;
            way_new[w][TAG_W-1:0] = op_conn_id[CONN_W-1:INDEX_W];
            way_new[w][F_VALID]   = 1'b1;
            way_new[w][F_FILL]    = 1'b1;
          end
        end
        if (op_victim_valid && op_dirty) begin
          cmd_drop_select = track_victim_hit;
        end
        // A reader that joins after the REFRESH went out needs another one,
        // since the answer and the updates before it were not sent to it.
        if (entry_valid) begin
          cmd_add_bank = 1'b1;
          if ((entry_state == T_NOWAY) && way_taken) begin
            cmd_set_state = 1'b1;
            cmd_new_state = T_MEMORY;
            send_mreq     = 1'b1;
          end
          if ((bank_bit & reader_mask) != '0) begin
            if (entry_state == T_REFRESH) begin
              cmd_set_again = 1'b1;
            end
            if (entry_state == T_FILL) begin
              cmd_set_state = 1'b1;
              cmd_new_state = T_BEAT;
            end
          end
        end else begin
          need_entry      = 1'b1;
          cmd_alloc       = 1'b1;
          send_mreq_index = free_index;
          if (way_taken) begin
            cmd_alloc_state = T_MEMORY;
            send_mreq       = 1'b1;
          end else begin
            cmd_alloc_state = T_NOWAY;
          end
        end
      end

      // Drop a held line
      WORK_EVICT: begin
        write_set = 1'b1;
        for (int w = 0; w < DIR_WAYS; w++) begin
          if (conn_match[w]) begin
            way_new[w][F_PRESENCE + int'(op_bank)] = 1'b0;
            way_new[w][F_DIRTY + int'(op_bank)]    = 1'b0;
            if ((way_new[w][F_PRESENCE +: NUM_STAGES] == '0) && !way_fill[w] && !evictor_way_select[w]) begin
              way_new[w] = '0;
            end
          end
        end
        if (op_dirty) begin
          cmd_drop_select = track_hit;
        end
      end

      WORK_DIRTY: begin
        write_set = 1'b1;
        for (int w = 0; w < DIR_WAYS; w++) begin
          if (conn_match[w]) begin
            way_new[w][F_DIRTY + int'(op_bank)] = 1'b1;
          end
        end
      end

      // Answer to a back-invalidation
      WORK_INVAL_ACK: begin
        if (acked_conn && ((evictor_due & bank_bit) != '0)) begin
          evictor_ack = 1'b1;
          write_set   = 1'b1;
          for (int w = 0; w < DIR_WAYS; w++) begin
            if (evictor_way_select[w]) begin
              way_new[w][F_PRESENCE + int'(op_bank)] = 1'b0;
              way_new[w][F_DIRTY + int'(op_bank)]    = 1'b0;
              if ((evictor_due & ~bank_bit) == '0) begin
                way_new[w] = '0;
              end
            end
          end
          if ((evictor_due & ~bank_bit) == '0) begin
            evictor_done = 1'b1;
          end
          if (op_held && op_dirty) begin
            cmd_drop_select = track_hit;
          end
        end
      end

      // Owner's answer: its word goes to waiting readers before the FILL
      WORK_REFRESH_ACK: begin
        if ((bank_bit == owner_mask) && entry_valid && (entry_state == T_REFRESH)) begin
          cmd_set_state   = 1'b1;
          cmd_clear_flags = 1'b1;
          if (entry_dropped) begin
            cmd_new_state = T_MEMORY;
            send_mreq     = 1'b1;
          end else if (entry_again) begin
            cmd_new_state = T_BEAT;
          end else begin
            cmd_new_state = T_FILL;
            if (op_held && !entry_newer) begin
              targets       = entry_mask & reader_mask;
              message_valid = targets;
              message_type  = DCH_UPD;
              message_flag  = targets;
              message_way   = entry_way;
            end
          end
        end
      end

      // Beat arrived, answer arrived, or a directory way is needed
      WORK_TRACK: begin
        if (op_track_valid && ((op_track_state == T_BEAT) || (op_track_state == T_FILL))) begin
          if (op_track_dropped) begin
            cmd_set_state   = 1'b1;
            cmd_new_state   = T_MEMORY;
            cmd_clear_flags = 1'b1;
            send_mreq       = 1'b1;
          end else if ((op_track_state == T_BEAT) && ((op_track_mask & reader_mask) != '0)) begin
            cmd_set_state   = 1'b1;
            cmd_new_state   = T_REFRESH;
            cmd_clear_flags = 1'b1;
            targets         = owner_mask;
            message_valid   = owner_mask;
            message_type    = DCH_REFRESH;
          end else begin
            write_set = 1'b1;
            for (int w = 0; w < DIR_WAYS; w++) begin
              if (conn_match[w]) begin
                way_new[w][F_PRESENCE +: NUM_STAGES] = way_presence[w] | op_track_mask;
                way_new[w][F_DIRTY +: NUM_STAGES]    = way_old[w][F_DIRTY +: NUM_STAGES] & ~op_track_mask;
                way_new[w][F_FILL]                   = 1'b0;
                for (int b = 0; b < NUM_STAGES; b++) begin
                  if (op_track_mask[b]) begin
                    way_new[w][F_WAY + 2*b +: 2] = op_track_way[2*b +: 2];
                  end
                end
              end
            end
            targets       = op_track_mask;
            message_valid = op_track_mask;
            message_type  = DCH_FILL;
            message_flag  = op_track_mask & reader_mask;
            message_way   = op_track_way;
            send_fill     = 1'b1;
            cmd_release   = 1'b1;
          end
        end else if (op_track_valid && (op_track_state == T_NOWAY) && !evictor_busy) begin
          if (conn_found) begin
            write_set = 1'b1;
            for (int w = 0; w < DIR_WAYS; w++) begin
              if (conn_match[w]) begin
                way_new[w][F_FILL] = 1'b1;
              end
            end
            cmd_set_state = 1'b1;
            cmd_new_state = T_MEMORY;
            send_mreq     = 1'b1;
          end else if (free_way != '0) begin
            write_set = 1'b1;
            for (int w = 0; w < DIR_WAYS; w++) begin
              if (free_way[w]) begin
                way_new[w]            = '0;
                way_new[w][TAG_W-1:0] = op_conn_id[CONN_W-1:INDEX_W];
                way_new[w][F_VALID]   = 1'b1;
                way_new[w][F_FILL]    = 1'b1;
              end
            end
            cmd_set_state = 1'b1;
            cmd_new_state = T_MEMORY;
            send_mreq     = 1'b1;
          end else if (candidate_way != '0) begin
            if (candidate_presence == '0) begin
              write_set = 1'b1;
              for (int w = 0; w < DIR_WAYS; w++) begin
                if (candidate_way[w]) begin
                  way_new[w] = '0;
                end
              end
            end else begin
              evictor_start   = 1'b1;
              targets         = candidate_presence;
              message_valid   = candidate_presence;
              message_type    = DCH_INVAL;
              message_conn_id = {candidate_tag, op_conn_id[INDEX_W-1:0]};
              message_way     = candidate_bank_way;
            end
          end
        end
      end

      // CONN_INVAL waits while the connection has a fill outstanding or a
      // tracker entry, one that waits for a way included
      default: begin
        if (!evictor_busy && !entry_valid) begin
          if (!conn_found) begin
            cfg_done = 1'b1;
          end else if (!conn_fill) begin
            cfg_done = 1'b1;
            if (conn_presence == '0) begin
              write_set = 1'b1;
              for (int w = 0; w < DIR_WAYS; w++) begin
                if (conn_match[w]) begin
                  way_new[w] = '0;
                end
              end
            end else begin
              evictor_start   = 1'b1;
              targets         = conn_presence;
              message_valid   = conn_presence;
              message_type    = DCH_INVAL;
              message_way     = conn_bank_way;
            end
          end
        end
      end

    endcase

    op_commit = ((targets & ~channel_ready) == '0) & ~(need_entry & ~free_valid);

    for (int w = 0; w < DIR_WAYS; w++) begin
      way_new[w][30] = 1'b0;
    end
  end

  // Banks that the update at the queue's head waits for. Every decision of
  // an update writes them, so they clear when it is forwarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_blocked <= '0;
    end else if (op_valid && (op_code == WORK_UPDATE)) begin
      update_blocked <= targets & ~channel_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Macro port
  // --------------------------------------------------------------------------
  logic do_write;
  logic write_now;

  assign commit    = op_valid & op_commit;
  assign do_write  = commit & write_set;
  assign write_now = pending_valid & ~grant_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= do_write | (pending_valid & grant_update);
    end
  end

  // An update granted behind a writing operation of the same set, or while
  // a write of its set is held, reads the pending register. Only an update
  // can be granted in either case, so its connection is compared without
  // waiting for the round-robin. A failed operation squashes the update, so
  // the select can be taken before the commit is known.
  always_ff @(posedge clk) begin
    forward <= (op_valid & write_set & (op_conn_id[INDEX_W-1:0] == update_conn_id[INDEX_W-1:0]))
             | (pending_valid & (pending_index == update_conn_id[INDEX_W-1:0]));
  end

  always_ff @(posedge clk) begin
    if (do_write) begin
      pending_index <= op_conn_id[INDEX_W-1:0];
      for (int w = 0; w < DIR_WAYS; w++) begin
        pending_way[w] <= way_new[w][DIR_FIELD_W-2:0];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < DIR_WAYS; w++) begin
      sram_wdata[DIR_FIELD_W*w +: DIR_FIELD_W] = sweeping ? '0 : {^pending_way[w], pending_way[w]};
    end
  end

  // The update's address is selected last, so that the held write adds no
  // gate to the update grant's path.
  assign sram_ce   = sweeping | pending_valid | grant_update | grant_other;
  assign sram_we   = sweeping | write_now;
  assign sram_addr = sweeping ? sweep_index
                   : grant_update ? update_conn_id[INDEX_W-1:0]
                   : pending_valid ? pending_index
                   : grant_conn_id[INDEX_W-1:0];

  // --------------------------------------------------------------------------
  // Request queue pops
  // --------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < NUM_STAGES; b++) begin
      request_pop[b] = commit
                     & (op_bank == 2'(b))
                     & (op_code != WORK_UPDATE)
                     & (op_code != WORK_TRACK)
                     & (op_code != WORK_CONN_INVAL);
    end
  end

  // --------------------------------------------------------------------------
  // Eviction register
  // --------------------------------------------------------------------------
  logic evictor_busy_next;
  logic cfg_pending_next;

  always_comb begin
    evictor_busy_next = evictor_busy;
    if (commit && evictor_start) begin
      evictor_busy_next = 1'b1;
    end else if (commit && evictor_done) begin
      evictor_busy_next = 1'b0;
    end
    cfg_pending_next = cfg_pending;
    if (inval_valid && !cfg_pending) begin
      cfg_pending_next = 1'b1;
    end else if (commit && (op_code == WORK_CONN_INVAL) && cfg_done) begin
      cfg_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evictor_busy <= 1'b0;
      cfg_pending  <= 1'b0;
      inval_busy   <= 1'b0;
    end else begin
      evictor_busy <= evictor_busy_next;
      cfg_pending  <= cfg_pending_next;
      inval_busy   <= cfg_pending_next
                    | (evictor_busy_next & (evictor_start ? (op_code == WORK_CONN_INVAL) : evictor_cfg));
    end
  end

  always_ff @(posedge clk) begin
    if (inval_valid && !cfg_pending) begin
      cfg_conn_id <= inval_conn_id;
    end
    if (commit && evictor_start) begin
      evictor_conn_id <= message_conn_id;
      evictor_due     <= targets;
      evictor_cfg     <= (op_code == WORK_CONN_INVAL);
      evictor_way     <= (op_code == WORK_CONN_INVAL) ? way_index(conn_match) : candidate_index;
    end else if (commit && evictor_ack) begin
      evictor_due <= evictor_due & ~bank_bit;
    end
  end

  function automatic logic [DIR_WAY_W-1:0] way_index(input logic [DIR_WAYS-1:0] onehot);
    way_index = '0;
    for (int w = 0; w < DIR_WAYS; w++) begin
      if (onehot[w]) begin
        way_index = way_index | DIR_WAY_W'(w);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dch_valid    <= '0;
      stg_rd_valid <= 1'b0;
      mreq_valid   <= 1'b0;
    end else begin
      dch_valid    <= commit ? message_valid : '0;
      stg_rd_valid <= commit & send_fill;
      mreq_valid   <= commit & send_mreq;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_STAGES; b++) begin
      if (message_valid[b]) begin
        dch_type[2*b +: 2]              <= message_type;
        dch_conn_id[CONN_W*b +: CONN_W] <= message_conn_id;
        dch_way[WAY_W*b +: WAY_W]       <= message_way[2*b +: 2];
        dch_word[WORD_W*b +: WORD_W]    <= op_word;
        dch_owner_word[b]               <= message_flag[b];
      end
    end
    if (send_fill) begin
      stg_rd_index <= entry_index;
    end
    if (send_mreq) begin
      mreq_index   <= send_mreq_index;
      mreq_conn_id <= op_conn_id;
    end
  end

endmodule
