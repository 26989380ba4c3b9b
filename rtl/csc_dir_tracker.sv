// ============================================================================
// csc_dir_tracker.sv : fill tracker entries and connection compare
// ============================================================================

module csc_dir_tracker
  import csc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Settings and channel state
  input  logic [NUM_STAGES-1:0]        owner_mask,
  input  logic [NUM_STAGES-1:0]        reader_mask,
  input  logic [NUM_STAGES-1:0]        channel_ready,
  input  logic                         evictor_idle,
  input  logic [TRACKER_ENTRIES-1:0]   staging_busy,

  // Action requests, the picked entry's connection and the granted entry
  output logic [TRACKER_ENTRIES-1:0]   action_request,
  input  logic [TRACKER_ENTRIES-1:0]   pick_select,
  output logic [CONN_W-1:0]            pick_conn_id,
  input  logic [TRACKER_ENTRIES-1:0]   grant_select,
  output logic                         grant_valid,
  output logic [CONN_W-1:0]            grant_conn_id,
  output logic [2:0]                   grant_state,
  output logic [NUM_STAGES-1:0]        grant_mask,
  output logic [2*NUM_STAGES-1:0]      grant_way,
  output logic                         grant_dropped,

  // Compare of the operation's connection and victim
  input  logic [CONN_W-1:0]            lookup_conn_id,
  input  logic [CONN_W-1:0]            lookup_victim_id,
  output logic [TRACKER_ENTRIES-1:0]   hit,
  output logic [TRACKER_ENTRIES-1:0]   victim_hit,

  // Entry read and written by the operation
  input  logic [TRACKER_ENTRIES-1:0]   select,
  output logic                         entry_valid,
  output logic [2:0]                   entry_state,
  output logic [NUM_STAGES-1:0]        entry_mask,
  output logic [2*NUM_STAGES-1:0]      entry_way,
  output logic                         entry_dropped,
  output logic                         entry_newer,
  output logic                         entry_again,
  output logic [TRACKER_W-1:0]         entry_index,

  // Free entry
  output logic                         free_valid,
  output logic [TRACKER_W-1:0]         free_index,

  // Commands
  input  logic                         alloc,
  input  logic [CONN_W-1:0]            alloc_conn_id,
  input  logic [2:0]                   alloc_state,
  input  logic                         add_bank,
  input  logic [1:0]                   add_bank_index,
  input  logic [WAY_W-1:0]             add_bank_way,
  input  logic                         set_state,
  input  logic [2:0]                   new_state,
  input  logic                         clear_flags,
  input  logic                         set_newer,
  input  logic                         set_again,
  input  logic                         release_entry,
  input  logic [TRACKER_ENTRIES-1:0]   drop_select,

  // Fill beats
  input  logic                         beat_valid,
  input  logic [TRACKER_W-1:0]         beat_index
);

  localparam logic [2:0] T_NOWAY   = 3'd0;
  localparam logic [2:0] T_MEMORY  = 3'd1;
  localparam logic [2:0] T_BEAT    = 3'd2;
  localparam logic [2:0] T_FILL    = 3'd4;

  logic                        valid   [TRACKER_ENTRIES];
  logic [2:0]                  state   [TRACKER_ENTRIES];
  logic [CONN_W-1:0]           conn_id [TRACKER_ENTRIES];
  logic [NUM_STAGES-1:0]       mask    [TRACKER_ENTRIES];
  logic [2*NUM_STAGES-1:0]     way     [TRACKER_ENTRIES];
  logic                        dropped [TRACKER_ENTRIES];
  logic                        newer   [TRACKER_ENTRIES];
  logic                        again   [TRACKER_ENTRIES];

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  always_comb begin
    for (int t = 0; t < TRACKER_ENTRIES; t++) begin
      hit[t]        = valid[t] & (conn_id[t] == lookup_conn_id);
      victim_hit[t] = valid[t] & (conn_id[t] == lookup_victim_id);
    end
  end

  // --------------------------------------------------------------------------
  // Entry read
  // --------------------------------------------------------------------------
  always_comb begin
    entry_valid   = 1'b0;
    entry_state   = '0;
    entry_mask    = '0;
    entry_way     = '0;
    entry_dropped = 1'b0;
    entry_newer   = 1'b0;
    entry_again   = 1'b0;
    entry_index   = '0;
    for (int t = 0; t < TRACKER_ENTRIES; t++) begin
      if (select[t]) begin
        entry_valid   = entry_valid | valid[t];
        entry_state   = entry_state | state[t];
        entry_mask    = entry_mask | mask[t];
        entry_way     = entry_way | way[t];
        entry_dropped = entry_dropped | dropped[t];
        entry_newer   = entry_newer | newer[t];
        entry_again   = entry_again | again[t];
        entry_index   = entry_index | TRACKER_W'(t);
      end
    end
  end

  always_comb begin
    pick_conn_id = '0;
    for (int t = 0; t < TRACKER_ENTRIES; t++) begin
      if (pick_select[t]) begin
        pick_conn_id = pick_conn_id | conn_id[t];
      end
    end
  end

  always_comb begin
    grant_valid   = 1'b0;
    grant_conn_id = '0;
    grant_state   = '0;
    grant_mask    = '0;
    grant_way     = '0;
    grant_dropped = 1'b0;
    for (int t = 0; t < TRACKER_ENTRIES; t++) begin
      if (grant_select[t]) begin
        grant_valid   = grant_valid | valid[t];
        grant_conn_id = grant_conn_id | conn_id[t];
        grant_state   = grant_state | state[t];
        grant_mask    = grant_mask | mask[t];
        grant_way     = grant_way | way[t];
        grant_dropped = grant_dropped | dropped[t];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free entry
  // --------------------------------------------------------------------------
  logic [TRACKER_ENTRIES-1:0] free_vector;
  logic [TRACKER_ENTRIES-1:0] free_first;

  always_comb begin
    for (int t = 0; t < TRACKER_ENTRIES; t++) begin
      free_vector[t] = !valid[t] && !staging_busy[t];
    end
    free_first = free_vector & (~free_vector + 1'b1);
    free_valid = (free_vector != '0);
    free_index = '0;
    for (int t = 0; t < TRACKER_ENTRIES; t++) begin
      if (free_first[t]) begin
        free_index = free_index | TRACKER_W'(t);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Action requests
  // --------------------------------------------------------------------------
  // An entry asks for a turn only when every bank that its action sends to
  // is ready, so a granted action seldom fails. The requests are registered
  // and so one cycle old. The engine checks the entry again when it acts.
  logic [NUM_STAGES-1:0]      targets [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] action_next;

  always_comb begin
    for (int t = 0; t < TRACKER_ENTRIES; t++) begin
      if (dropped[t]) begin
        targets[t] = '0;
      end else if ((state[t] == T_BEAT) && ((mask[t] & reader_mask) != '0)) begin
        targets[t] = owner_mask;
      end else begin
        targets[t] = mask[t];
      end
      action_next[t] = valid[t]
                     & ((((state[t] == T_BEAT) || (state[t] == T_FILL))
                         && ((targets[t] & ~channel_ready) == '0))
                        || ((state[t] == T_NOWAY) && evictor_idle));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_request <= '0;
    end else begin
      action_request <= action_next;
    end
  end

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        valid[t] <= 1'b0;
      end
    end else begin
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        if (alloc && (free_index == TRACKER_W'(t))) begin
          valid[t] <= 1'b1;
        end else if (release_entry && select[t]) begin
          valid[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKER_ENTRIES; t++) begin
      if (alloc && (free_index == TRACKER_W'(t))) begin
        state[t]   <= alloc_state;
        conn_id[t] <= alloc_conn_id;
        mask[t]    <= NUM_STAGES'(1) << add_bank_index;
        way[t]     <= (2*NUM_STAGES)'(add_bank_way) << (2 * add_bank_index);
        dropped[t] <= 1'b0;
        newer[t]   <= 1'b0;
        again[t]   <= 1'b0;
      end else begin
        if (set_state && select[t]) begin
          state[t] <= new_state;
        end else if (beat_valid && (beat_index == TRACKER_W'(t)) && (state[t] == T_MEMORY)) begin
          state[t] <= T_BEAT;
        end
        // One compare per bank: synthesis writes a part-select at a
        // variable base, on the left of an assignment, as a read at a
        // negative base, which the simulator takes for zero.
        for (int b = 0; b < NUM_STAGES; b++) begin
          if (add_bank && select[t] && (add_bank_index == 2'(b))) begin
            mask[t][b]           <= 1'b1;
            way[t][2*b +: WAY_W] <= add_bank_way;
          end
        end
        if (clear_flags && select[t]) begin
          dropped[t] <= 1'b0;
        end else if (drop_select[t]) begin
          dropped[t] <= 1'b1;
        end
        if (clear_flags && select[t]) begin
          newer[t] <= 1'b0;
        end else if (set_newer && select[t]) begin
          newer[t] <= 1'b1;
        end
        if (clear_flags && select[t]) begin
          again[t] <= 1'b0;
        end else if (set_again && select[t]) begin
          again[t] <= 1'b1;
        end
      end
    end
  end

endmodule
