// ============================================================================
// csc_top_fill.sv : fill link input, epoch and outstanding marks
// ============================================================================

// A fill entry is marked outstanding when its request leaves on the memory
// link, and the mark clears when a beat for it arrives. At each core reset
// every marked entry also becomes stale: its beat is still due but belongs to
// a request from before the reset. A stale entry is reported busy to the
// directory, which does not allocate it, and its beat is dropped whatever its
// epoch bit says, so the one-bit epoch is never mistaken after two resets.
// Marks and stale flags clear only while both resets are asserted.
module csc_top_fill
  import csc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       both_reset,
  input  logic                       clear_start,
  input  logic                       core_open,

  // Fill link
  input  logic                       fill_valid,
  output logic                       fill_ready,
  input  logic [LINK_TAG_W-1:0]      fill_tag,
  input  logic [BEAT_W-1:0]          fill_data,

  // Staging write
  output logic                       staging_request,
  output logic [TRACKER_W-1:0]       staging_index,
  output logic [BEAT_W-1:0]          staging_data,
  input  logic                       staging_done,

  // Requests sent on the memory link
  input  logic                       sent_valid,
  input  logic [TRACKER_W-1:0]       sent_index,

  // Directory
  output logic                       fbeat_valid,
  output logic [TRACKER_W-1:0]       fbeat_index,
  output logic [TRACKER_ENTRIES-1:0] stg_busy,
  output logic                       epoch
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic                  in_valid_q;
  logic [TRACKER_W-1:0]  in_index_q;
  logic [BEAT_W-1:0]     in_data_q;
  logic                  accept;
  logic                  in_valid_next;

  logic                  in_fill_entry_q;
  logic                  in_current_q;
  logic                  keep;
  logic                  drop;
  logic                  drain;

  logic                       epoch_q;
  logic [TRACKER_ENTRIES-1:0] mark_q;
  logic [TRACKER_ENTRIES-1:0] stale_q;

  // The check is made as the beat arrives. The entry's mark, stale flag and
  // the epoch cannot change while its beat waits here, except at a core
  // reset, which discards the beat. A second beat for the entry that is held
  // here answers no request, so it is dropped like any beat without a mark.
  logic [TRACKER_W-1:0]  arriving_index;
  logic                  arriving_fill_entry;
  logic                  arriving_repeat;
  logic                  arriving_current;

  assign arriving_index      = fill_tag[TRACKER_W-1:0];
  assign arriving_fill_entry = (fill_tag[STAGING_W-1:0] < STAGING_W'(TRACKER_ENTRIES));
  assign arriving_repeat     = in_valid_q & in_fill_entry_q & (arriving_index == in_index_q);
  assign arriving_current    = arriving_fill_entry & (fill_tag[LINK_TAG_W-1] == epoch_q) & ~arriving_repeat
                               & mark_q[arriving_index] & ~stale_q[arriving_index];

  assign keep  = in_valid_q & in_current_q;
  assign drop  = in_valid_q & ~in_current_q;
  assign drain = drop | staging_done;

  assign accept        = fill_valid & fill_ready;
  assign in_valid_next = accept | (in_valid_q & ~drain);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_index_q      <= arriving_index;
      in_data_q       <= fill_data;
      in_fill_entry_q <= arriving_fill_entry;
      in_current_q    <= arriving_current;
    end
  end

  // A new beat is taken while the held one leaves, so the link stops only in
  // the cycles in which a directory read keeps a beat from the staging buffer.
  assign fill_ready      = core_open & (~keep | staging_done);
  assign staging_request = keep;
  assign staging_index   = in_index_q;
  assign staging_data    = in_data_q;

  // ==========================================================================
  // Beat notice
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fbeat_valid <= 1'b0;
    end else begin
      fbeat_valid <= staging_done;
    end
  end

  always_ff @(posedge clk) begin
    fbeat_index <= in_index_q;
  end

  // ==========================================================================
  // Epoch and marks
  // ==========================================================================
  // A beat that the core reset discards from the input register has arrived
  // all the same, so it clears its mark too.
  logic [TRACKER_ENTRIES-1:0] set_mask;
  logic [TRACKER_ENTRIES-1:0] clear_mask;
  logic [TRACKER_ENTRIES-1:0] mark_next;
  logic [TRACKER_ENTRIES-1:0] stale_next;
  logic                       beat_gone;

  assign beat_gone = in_valid_q & in_fill_entry_q & (drain | ~reset_n);

  always_comb begin
    set_mask   = '0;
    clear_mask = '0;
    set_mask[sent_index]   = sent_valid;
    clear_mask[in_index_q] = beat_gone;
    mark_next  = (mark_q & ~clear_mask) | set_mask;
    stale_next = stale_q & ~clear_mask;
    if (clear_start) begin
      stale_next = stale_next | mark_next;
    end
  end

  always_ff @(posedge clk) begin
    if (both_reset) begin
      epoch_q <= 1'b0;
      mark_q  <= '0;
      stale_q <= '0;
    end else begin
      epoch_q <= epoch_q ^ clear_start;
      mark_q  <= mark_next;
      stale_q <= stale_next;
    end
  end

  assign stg_busy = stale_q;
  assign epoch    = epoch_q;

endmodule
