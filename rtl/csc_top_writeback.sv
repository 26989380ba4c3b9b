// ============================================================================
// csc_top_writeback.sv : write-back holding registers and entry allocation
// ============================================================================

// Each bank has one holding register, armed with a free write-back entry
// before wb_ready rises, so a write-back never waits for an entry. A
// write-back transferred at edge k takes its place in the east FIFO at edge
// k+1, in bank order and ahead of a fill request queued at the same edge, so
// it lies ahead of every fill request that a later request of the bank can
// cause. The holders then write their FIFO entries one per cycle, and the
// memory link waits at an entry until it is written.
module csc_top_writeback
  import csc_pkg::*;
#(
  localparam int WRITEBACK_ENTRIES = STAGING_ENTRIES - TRACKER_ENTRIES,
  localparam int WRITEBACK_W       = $clog2(WRITEBACK_ENTRIES)
)
(
  input  logic                            clk,
  input  logic                            reset_n,

  // Banks
  input  logic [NUM_STAGES-1:0]           wb_valid,
  output logic [NUM_STAGES-1:0]           wb_ready,
  input  logic [NUM_STAGES*CONN_W-1:0]    wb_conn_id,
  input  logic [NUM_STAGES*CTX_W-1:0]     wb_data,

  // Staging write
  output logic                            staging_request,
  output logic [WRITEBACK_W-1:0]          staging_index,
  output logic [BEAT_W-1:0]               staging_beat,
  input  logic                            staging_done,

  // East FIFO
  output logic [NUM_STAGES-1:0]           reserve,
  input  logic [NUM_STAGES*STAGING_W-1:0] reserve_position,
  output logic                            push_valid,
  output logic [STAGING_W-1:0]            push_position,
  output logic [WRITEBACK_W-1:0]          push_index,
  output logic [1:0]                      push_slot,
  output logic [CONN_W-1:0]               push_conn_id,

  // Memory link
  output logic [WRITEBACK_ENTRIES-1:0]    entry_written,
  input  logic                            release_valid,
  input  logic [WRITEBACK_W-1:0]          release_index
);

  // ==========================================================================
  // Holding registers
  // ==========================================================================
  logic [NUM_STAGES-1:0]  valid_q;
  logic [NUM_STAGES-1:0]  armed_q;
  logic [NUM_STAGES-1:0]  reserved_q;
  logic [NUM_STAGES-1:0]  pushed_q;
  logic [NUM_STAGES-1:0]  written_q;
  logic [NUM_STAGES-1:0]  ready_q;
  logic [WRITEBACK_W-1:0] index_q [NUM_STAGES];
  logic [STAGING_W-1:0]   position_q [NUM_STAGES];
  logic [CONN_W-1:0]      conn_id_q [NUM_STAGES];
  logic [CTX_W-1:0]       data_q [NUM_STAGES];

  logic [NUM_STAGES-1:0]  accept;
  logic [NUM_STAGES-1:0]  complete;
  logic [NUM_STAGES-1:0]  arm;
  logic [NUM_STAGES-1:0]  push_pick;
  logic [NUM_STAGES-1:0]  write_pick;
  logic [NUM_STAGES-1:0]  valid_next;
  logic [NUM_STAGES-1:0]  armed_next;
  logic [WRITEBACK_W-1:0] allocate_index;

  assign accept     = wb_valid & ready_q;
  assign complete   = valid_q & pushed_q & written_q;
  assign valid_next = accept | (valid_q & ~complete);
  assign armed_next = arm | (armed_q & ~complete);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q    <= '0;
      armed_q    <= '0;
      reserved_q <= '0;
      pushed_q   <= '0;
      written_q  <= '0;
      ready_q    <= '0;
    end else begin
      valid_q    <= valid_next;
      armed_q    <= armed_next;
      reserved_q <= (reserved_q | reserve) & ~complete;
      pushed_q   <= (pushed_q | push_pick) & ~complete;
      written_q  <= (written_q | (write_pick & {NUM_STAGES{staging_done}})) & ~complete;
      ready_q    <= armed_next & ~valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STAGES; s++) begin
      if (!valid_q[s]) begin
        conn_id_q[s] <= wb_conn_id[CONN_W*s +: CONN_W];
        data_q[s]    <= wb_data[CTX_W*s +: CTX_W];
      end
      if (arm[s]) begin
        index_q[s] <= allocate_index;
      end
      if (reserve[s]) begin
        position_q[s] <= reserve_position[STAGING_W*s +: STAGING_W];
      end
    end
  end

  // wb_ready is high only while the holder is empty, so an empty holder
  // takes the bank's lines in every cycle and keeps the one it accepts
  assign wb_ready = ready_q;

  // ==========================================================================
  // Entry allocation
  // ==========================================================================
  // One holder is armed per cycle, with the lowest free entry. A holder whose
  // write-back completes is armed again at once.
  logic [WRITEBACK_ENTRIES-1:0] free_q;
  logic [WRITEBACK_ENTRIES-1:0] written_entry_q;
  logic                         allocate_any;
  logic [NUM_STAGES-1:0]        unarmed;

  always_comb begin
    allocate_index = '0;
    allocate_any   = 1'b0;
    for (int i = WRITEBACK_ENTRIES - 1; i >= 0; i--) begin
      if (free_q[i]) begin
        allocate_index = WRITEBACK_W'(i);
        allocate_any   = 1'b1;
      end
    end
  end

  assign unarmed = (~armed_q & ~valid_q) | complete;

  always_comb begin
    arm = '0;
    for (int s = NUM_STAGES - 1; s >= 0; s--) begin
      if (unarmed[s]) begin
        arm = '0;
        arm[s] = allocate_any;
      end
    end
  end

  logic [WRITEBACK_ENTRIES-1:0] allocate_mask;
  logic [WRITEBACK_ENTRIES-1:0] release_mask;
  logic [WRITEBACK_ENTRIES-1:0] written_mask;

  always_comb begin
    allocate_mask = '0;
    release_mask  = '0;
    written_mask  = '0;
    allocate_mask[allocate_index] = |arm;
    release_mask[release_index]   = release_valid;
    written_mask[staging_index]   = staging_done;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_q          <= '1;
      written_entry_q <= '0;
    end else begin
      free_q          <= (free_q & ~allocate_mask) | release_mask;
      written_entry_q <= (written_entry_q & ~release_mask) | written_mask;
    end
  end

  assign entry_written = written_entry_q;

  // ==========================================================================
  // FIFO entry and staging write, rotating order
  // ==========================================================================
  logic [1:0]            push_last_q;
  logic [1:0]            write_last_q;
  logic [NUM_STAGES-1:0] push_wanted;
  logic [NUM_STAGES-1:0] write_wanted;

  assign reserve      = valid_q & ~reserved_q;
  assign push_wanted  = reserved_q & ~pushed_q;
  assign write_wanted = valid_q & ~written_q;

  function automatic logic [NUM_STAGES-1:0] rotate_pick(input logic [NUM_STAGES-1:0] wanted,
                                                        input logic [1:0]            last);
    logic [NUM_STAGES-1:0] pick;
    logic [1:0]            candidate;
    pick = '0;
    for (int k = NUM_STAGES; k >= 1; k--) begin
      candidate = last + 2'(k);
      if (wanted[candidate]) begin
        pick = '0;
        pick[candidate] = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [NUM_STAGES-1:0] one_hot);
    logic [1:0] result;
    result = '0;
    for (int s = 0; s < NUM_STAGES; s++) begin
      if (one_hot[s]) begin
        result = 2'(s);
      end
    end
    return result;
  endfunction

  assign push_pick  = rotate_pick(push_wanted, push_last_q);
  assign write_pick = rotate_pick(write_wanted, write_last_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_last_q  <= 2'd3;
      write_last_q <= 2'd3;
    end else begin
      if (|push_pick) begin
        push_last_q <= encode(push_pick);
      end
      if (staging_done) begin
        write_last_q <= encode(write_pick);
      end
    end
  end

  assign push_valid      = |push_pick;
  assign push_slot       = encode(push_pick);
  assign push_position   = position_q[push_slot];
  assign push_index      = index_q[push_slot];
  assign push_conn_id    = conn_id_q[push_slot];
  assign staging_request = |write_pick;
  assign staging_index   = index_q[encode(write_pick)];

  // A write-back entry carries its bank's slot and zero in the others, so
  // each slot is its holder gated by the pick, with no mux between holders
  always_comb begin
    staging_beat = '0;
    for (int s = 0; s < NUM_STAGES; s++) begin
      staging_beat[SLOT_W*s +: CTX_W] = write_pick[s] ? data_q[s] : '0;
    end
  end

endmodule
