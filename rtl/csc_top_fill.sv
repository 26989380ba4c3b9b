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
  input  logic                       open_next,

  // Fill link
  input  logic                       fill_valid,
  output logic                       fill_ready,
  input  logic [LINK_TAG_W-1:0]      fill_tag,
  input  logic [BEAT_W-1:0]          fill_data,

  // Staging write
  output logic                       staging_present,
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
  // Port and hold registers
  // ==========================================================================
  // The port register takes the pins with one mux in front, and the hold
  // register behind it keeps a beat while the directory reads the staging
  // buffer. The older beat is the head, and only the head leaves. fill_ready
  // is registered, so it is high only when both registers could take the beat
  // of that cycle even if the head is held for the next two.
  logic                   port_valid_q;
  logic [LINK_TAG_W-1:0]  port_tag_q;
  logic [BEAT_W-1:0]      port_data_q;
  logic                   hold_valid_q;
  logic [LINK_TAG_W-1:0]  hold_tag_q;
  logic [BEAT_W-1:0]      hold_data_q;
  logic                   ready_q;

  logic                   epoch_q;
  logic [TRACKER_ENTRIES-1:0] mark_q;
  logic [TRACKER_ENTRIES-1:0] stale_q;
  logic [TRACKER_ENTRIES-1:0] current_q;

  logic                   accept;
  logic                   head_valid;
  logic [LINK_TAG_W-1:0]  head_tag;
  logic [TRACKER_W-1:0]   head_index;
  logic                   head_fill_entry;
  logic                   head_current;
  logic                   keep;
  logic                   drop;
  logic                   head_leaves;
  logic                   port_to_hold;
  logic                   port_free;
  logic                   port_valid_next;
  logic                   hold_valid_next;

  // Head
  assign head_valid      = hold_valid_q | port_valid_q;
  assign head_tag        = hold_valid_q ? hold_tag_q : port_tag_q;
  assign head_index      = head_tag[TRACKER_W-1:0];
  assign head_fill_entry = (head_tag[STAGING_W-1:0] < STAGING_W'(TRACKER_ENTRIES));
  assign head_current    = head_fill_entry & (head_tag[LINK_TAG_W-1] == epoch_q)
                         & current_q[head_index];

  assign keep        = head_valid & head_current;
  assign drop        = head_valid & ~head_current;
  assign head_leaves = drop | staging_done;

  assign staging_present = head_valid;
  assign staging_request = keep;
  assign staging_index   = head_index;
  assign staging_data    = hold_valid_q ? hold_data_q : port_data_q;

  // Moves
  // The port register moves to the hold register only when that is empty,
  // and both load enables come from the valid flags alone, so the mark
  // lookup never reaches the 520 enables.
  assign accept          = fill_valid & ready_q;
  assign port_to_hold    = ~hold_valid_q & port_valid_q & ~head_leaves;
  assign port_free       = ~port_valid_q | ~hold_valid_q;
  assign port_valid_next = port_free ? accept : 1'b1;
  assign hold_valid_next = port_to_hold | (hold_valid_q & ~head_leaves);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      port_valid_q <= port_valid_next;
      hold_valid_q <= hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      port_tag_q  <= fill_tag;
      port_data_q <= fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid_q) begin
      hold_tag_q  <= port_tag_q;
      hold_data_q <= port_data_q;
    end
  end

  // Ready counts a beat in the port register whenever ready was high, offered
  // or not, and takes the head as staying whenever the directory reads, kept
  // or dropped. Both are pessimistic, and keep fill_valid and the marks out of
  // the register's input cone.
  logic port_busy_next;
  logic hold_busy_next;

  assign port_busy_next = port_free ? ready_q : 1'b1;
  assign hold_busy_next = head_valid & staging_busy;

  always_ff @(posedge clk) begin
    ready_q <= open_next & ~(port_busy_next & hold_busy_next);
  end

  assign fill_ready = ready_q;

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
    fbeat_index <= head_index;
  end

  // ==========================================================================
  // Epoch and marks
  // ==========================================================================
  // A beat that the core reset discards from either register has arrived all
  // the same, so it clears its mark too. Only a beat that can answer the
  // entry clears it: one of the current epoch for a current entry, any epoch
  // for a stale one. A fault beat of the other epoch that names a current
  // entry leaves that entry waiting for its own beat.
  logic [TRACKER_ENTRIES-1:0] set_mask;
  logic [TRACKER_ENTRIES-1:0] clear_mask;
  logic [TRACKER_ENTRIES-1:0] mark_next;
  logic [TRACKER_ENTRIES-1:0] stale_next;
  logic                       head_gone;
  logic                       second_gone;
  logic [TRACKER_W-1:0]       second_index;
  logic                       second_fill_entry;
  logic                       head_answers;
  logic                       second_answers;

  assign second_index      = port_tag_q[TRACKER_W-1:0];
  assign second_fill_entry = (port_tag_q[STAGING_W-1:0] < STAGING_W'(TRACKER_ENTRIES));
  assign head_answers      = head_fill_entry
                           & ((head_tag[LINK_TAG_W-1] == epoch_q) | stale_q[head_index]);
  assign second_answers    = second_fill_entry
                           & ((port_tag_q[LINK_TAG_W-1] == epoch_q) | stale_q[second_index]);
  assign head_gone         = head_valid & head_answers & (head_leaves | ~reset_n);
  assign second_gone       = hold_valid_q & port_valid_q & second_answers & ~reset_n;

  always_comb begin
    set_mask   = '0;
    clear_mask = '0;
    set_mask[sent_index]   = sent_valid;
    clear_mask[head_index]   = head_gone;
    if (second_gone) begin
      clear_mask[second_index] = 1'b1;
    end
    mark_next  = (mark_q & ~clear_mask) | set_mask;
    stale_next = stale_q & ~clear_mask;
    if (clear_start) begin
      stale_next = stale_next | mark_next;
    end
  end

  // current_q is mark and not stale, kept as a register of its own for the
  // head's check
  always_ff @(posedge clk) begin
    if (both_reset) begin
      epoch_q   <= 1'b0;
      mark_q    <= '0;
      stale_q   <= '0;
      current_q <= '0;
    end else begin
      epoch_q   <= epoch_q ^ clear_start;
      mark_q    <= mark_next;
      stale_q   <= stale_next;
      current_q <= mark_next & ~stale_next;
    end
  end

  assign stg_busy = stale_q;
  assign epoch    = epoch_q;

endmodule
