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
  input  logic                       staging_busy,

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

  logic                       in_fill_entry_q;
  logic [TRACKER_ENTRIES-1:0] in_select_q;
  logic                       in_current;
  logic                       keep;
  logic                       drop;
  logic                       drain;

  logic                       epoch_q;
  logic [TRACKER_ENTRIES-1:0] mark_q;
  logic [TRACKER_ENTRIES-1:0] stale_q;

  // The tag is decoded as the beat arrives, and checked against the marks
  // while it is held. A second beat for an entry arrives after the first has
  // cleared the mark, so it is dropped like any beat without a mark.
  logic [TRACKER_W-1:0]       arriving_index;
  logic                       arriving_fill_entry;
  logic [TRACKER_ENTRIES-1:0] arriving_select;

  assign arriving_index      = fill_tag[TRACKER_W-1:0];
  assign arriving_fill_entry = (fill_tag[STAGING_W-1:0] < STAGING_W'(TRACKER_ENTRIES));

  always_comb begin
    arriving_select = '0;
    arriving_select[arriving_index] = arriving_fill_entry & (fill_tag[LINK_TAG_W-1] == epoch_q);
  end

  assign in_current = |(in_select_q & mark_q & ~stale_q);
  assign keep       = in_valid_q & in_current;
  assign drop       = in_valid_q & ~in_current;
  assign drain      = drop | staging_done;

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
      in_select_q     <= arriving_select;
    end
  end

  // A held beat leaves in every cycle without a directory read, kept or
  // dropped, so the link stops only while a directory read takes the staging
  // buffer and a beat is held.
  assign fill_ready      = core_open & ~(in_valid_q & staging_busy);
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
