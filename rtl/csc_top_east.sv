// ============================================================================
// csc_top_east.sv : east FIFO and memory link output registers
// ============================================================================

// The FIFO never refuses: it holds at most one fill request per fill entry and
// one write-back per write-back entry, 64 in all. Write-backs take their places
// in bank order, ahead of a fill request queued at the same edge, and write
// their entries later. The head waits until its entry is written.
module csc_top_east
  import csc_pkg::*;
#(
  localparam int WRITEBACK_ENTRIES = STAGING_ENTRIES - TRACKER_ENTRIES,
  localparam int WRITEBACK_W       = $clog2(WRITEBACK_ENTRIES),
  localparam int DEPTH             = STAGING_ENTRIES,
  localparam int POINTER_W         = $clog2(DEPTH)
)
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            epoch,

  // Directory fill requests
  input  logic                            mreq_valid,
  input  logic [TRACKER_W-1:0]            mreq_index,
  input  logic [CONN_W-1:0]               mreq_conn_id,

  // Write-backs
  input  logic [NUM_STAGES-1:0]           reserve,
  output logic [NUM_STAGES*STAGING_W-1:0] reserve_position,
  input  logic                            push_valid,
  input  logic [STAGING_W-1:0]            push_position,
  input  logic [WRITEBACK_W-1:0]          push_index,
  input  logic [1:0]                      push_slot,
  input  logic [CONN_W-1:0]               push_conn_id,
  input  logic [WRITEBACK_ENTRIES-1:0]    entry_written,
  output logic                            release_valid,
  output logic [WRITEBACK_W-1:0]          release_index,

  // Staging read
  output logic                            staging_request,
  output logic [WRITEBACK_W-1:0]          staging_index,
  input  logic                            staging_done,
  input  logic [BEAT_W-1:0]               staging_rdata,

  // Fill requests sent
  output logic                            sent_valid,
  output logic [TRACKER_W-1:0]            sent_index,

  // Memory link
  output logic                            mem_valid,
  input  logic                            mem_ready,
  output logic                            mem_op,
  output logic [LINK_TAG_W-1:0]           mem_tag,
  output logic [CONN_W-1:0]               mem_conn_id,
  output logic [NUM_STAGES-1:0]           mem_mask,
  output logic [BEAT_W-1:0]               mem_data
);

  localparam int ENTRY_INDEX_W = (WRITEBACK_W > TRACKER_W) ? WRITEBACK_W : TRACKER_W;

  typedef struct packed {
    logic                     writeback;
    logic [ENTRY_INDEX_W-1:0] index;
    logic [1:0]               slot;
    logic [CONN_W-1:0]        conn_id;
  } entry_t;

  // ==========================================================================
  // Fill request register
  // ==========================================================================
  logic                 request_valid_q;
  logic [TRACKER_W-1:0] request_index_q;
  logic [CONN_W-1:0]    request_conn_id_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= mreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_index_q   <= mreq_index;
    request_conn_id_q <= mreq_conn_id;
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================
  entry_t             fifo_q [DEPTH];
  logic [DEPTH-1:0]   written_q;
  logic [POINTER_W:0] write_pointer_q;
  logic [POINTER_W:0] read_pointer_q;
  logic [POINTER_W:0] request_pointer;
  entry_t             push_entry;
  entry_t             request_entry;
  entry_t             head;
  logic               head_valid;
  logic               pop;

  assign push_entry    = '{writeback: 1'b1, index: ENTRY_INDEX_W'(push_index), slot: push_slot, conn_id: push_conn_id};
  assign request_entry = '{writeback: 1'b0, index: ENTRY_INDEX_W'(request_index_q), slot: 2'd0, conn_id: request_conn_id_q};

  // Places of the write-backs reserved at this edge, then the fill request
  always_comb begin
    logic [POINTER_W:0] place;
    place = write_pointer_q;
    for (int s = 0; s < NUM_STAGES; s++) begin
      reserve_position[STAGING_W*s +: STAGING_W] = STAGING_W'(place);
      place = place + (POINTER_W+1)'(reserve[s]);
    end
    request_pointer = place;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && push_position == POINTER_W'(i)) begin
        fifo_q[i] <= push_entry;
      end else if (request_valid_q && request_pointer[POINTER_W-1:0] == POINTER_W'(i)) begin
        fifo_q[i] <= request_entry;
      end
    end
  end

  logic [DEPTH-1:0] write_mask;
  logic [DEPTH-1:0] pop_mask;

  always_comb begin
    write_mask = '0;
    pop_mask   = '0;
    write_mask[push_position]                   = push_valid;
    write_mask[request_pointer[POINTER_W-1:0]] = write_mask[request_pointer[POINTER_W-1:0]] | request_valid_q;
    pop_mask[read_pointer_q[POINTER_W-1:0]]    = pop;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      written_q       <= '0;
    end else begin
      write_pointer_q <= request_pointer + (POINTER_W+1)'(request_valid_q);
      read_pointer_q  <= read_pointer_q + (POINTER_W+1)'(pop);
      written_q       <= (written_q & ~pop_mask) | write_mask;
    end
  end

  assign head       = fifo_q[read_pointer_q[POINTER_W-1:0]];
  assign head_valid = (write_pointer_q != read_pointer_q) & written_q[read_pointer_q[POINTER_W-1:0]];

  // ==========================================================================
  // Memory link output registers
  // ==========================================================================
  // A fill request moves to the output register when it is empty or holds a
  // fill request that leaves, so the data register is zero then. A write-back
  // first reads its staging entry while the output register is empty, and the
  // read data is loaded in the next cycle. The head's readiness for that read
  // is registered, since the head changes only by a pop, which fills the
  // output register, or by a push into an empty FIFO.
  logic                   read_done_q;
  logic                   head_ready_q;
  logic [WRITEBACK_W-1:0] head_index_q;
  logic                   load_request;
  logic                   load_writeback;
  logic                   output_free;
  logic                  valid_q;
  logic                  op_q;
  logic [LINK_TAG_W-1:0] tag_q;
  logic [CONN_W-1:0]     conn_id_q;
  logic [NUM_STAGES-1:0] mask_q;
  logic [BEAT_W-1:0]     data_q;
  logic [STAGING_W-1:0]  head_address;

  assign output_free     = ~valid_q | (mem_ready & (op_q == MEM_OP_FILL));
  assign load_request    = head_valid & ~head.writeback & output_free;
  assign load_writeback  = read_done_q;
  assign pop             = load_request | load_writeback;
  assign staging_request = head_ready_q & ~valid_q & ~read_done_q;
  assign staging_index   = head_index_q;
  assign release_valid   = load_writeback;
  assign release_index   = WRITEBACK_W'(head.index);

  always_comb begin
    if (head.writeback) begin
      head_address = STAGING_W'(TRACKER_ENTRIES) + STAGING_W'(head.index);
    end else begin
      head_address = STAGING_W'(head.index);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done_q  <= 1'b0;
      head_ready_q <= 1'b0;
      valid_q      <= 1'b0;
    end else begin
      read_done_q  <= staging_done;
      head_ready_q <= head_valid & head.writeback & entry_written[WRITEBACK_W'(head.index)];
      valid_q      <= pop | (valid_q & ~mem_ready);
    end
  end

  always_ff @(posedge clk) begin
    head_index_q <= WRITEBACK_W'(head.index);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_q   <= MEM_OP_FILL;
      tag_q  <= '0;
      mask_q <= '0;
    end else if (load_request) begin
      op_q   <= MEM_OP_FILL;
      tag_q  <= {epoch, head_address};
      mask_q <= '1;
    end else if (load_writeback) begin
      op_q   <= MEM_OP_WRITEBACK;
      tag_q  <= {epoch, head_address};
      mask_q <= NUM_STAGES'(1) << head.slot;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      conn_id_q <= head.conn_id;
    end
    if (load_writeback) begin
      data_q <= staging_rdata;
    end else if (!valid_q) begin
      data_q <= '0;
    end
  end

  assign sent_valid = valid_q & mem_ready & (op_q == MEM_OP_FILL);
  assign sent_index = tag_q[TRACKER_W-1:0];

  assign mem_valid   = valid_q;
  assign mem_op      = op_q;
  assign mem_tag     = tag_q;
  assign mem_conn_id = conn_id_q;
  assign mem_mask    = mask_q;
  assign mem_data    = data_q;

endmodule
