// ============================================================================
// csc_bank_dchq.sv : inbound queue of directory-side messages
// ============================================================================
// Eight slots hold the messages that the bank has not yet taken. Two lists
// of slot numbers keep their order: one of FILL, INVAL and REFRESH messages,
// which the bank takes one at a time between chain replays, and one of
// updates, which the bank takes beside the pipeline. An update leaves ahead
// of older messages of other connections, so that it does not wait while a
// FILL waits for a chain replay, but never ahead of an older message of its
// own connection. A message never leaves ahead of an older update. Each slot
// therefore carries the set of older slots that must leave before it; its
// list may take it once that set is empty.

module csc_bank_dchq
  import csc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic                 dch_valid,
  input  logic [1:0]           dch_type,
  input  logic [CONN_W-1:0]    dch_conn_id,
  input  logic [WAY_W-1:0]     dch_way,
  input  logic [CTX_W-1:0]     dch_data,
  output logic                 dch_ready,
  // oldest FILL, INVAL or REFRESH, once no older update waits
  output logic                 msg_valid,
  output logic [1:0]           msg_type,
  output logic [CONN_W-1:0]    msg_conn,
  output logic [CTX_W-1:0]     msg_data,
  input  logic                 msg_pop,
  // oldest update, once no older message of its connection waits
  output logic                 upd_valid,
  output logic [CONN_W-1:0]    upd_conn,
  output logic [WAY_W-1:0]     upd_way,
  output logic [WORD_W-1:0]    upd_word,
  output logic                 upd_flag,
  input  logic                 upd_pop
);

  localparam int SLOTS  = 8;
  localparam int SLOT_W = 3;
  localparam int MSG_W  = 2 + CONN_W + WAY_W + CTX_W;

  logic              input_valid;
  logic [MSG_W-1:0]  input_msg;
  logic [1:0]        input_type;
  logic [CONN_W-1:0] input_conn;
  logic              input_upd;

  logic [MSG_W-1:0]  slots     [SLOTS];
  logic [SLOTS-1:0]  used;
  logic [SLOTS-1:0]  slot_upd;
  logic [SLOTS-1:0]  wait_mask [SLOTS];

  // Slot numbers in arrival order; entry 0 is the oldest
  logic [SLOT_W-1:0] msg_list  [SLOTS];
  logic [SLOT_W:0]   msg_count;
  logic [SLOT_W-1:0] upd_list  [SLOTS];
  logic [SLOT_W:0]   upd_count;

  logic [SLOT_W-1:0] msg_head;
  logic [SLOT_W-1:0] upd_head;
  logic              msg_fast;
  logic              upd_fast;
  logic              msg_pop_slot;
  logic              upd_pop_slot;
  logic              do_push;
  logic [SLOTS-1:0]  freed;
  logic [SLOT_W-1:0] alloc;
  logic [SLOTS-1:0]  push_mask;
  logic [SLOT_W:0]   used_next;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dch_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_msg <= {dch_type, dch_conn_id, dch_way, dch_data};
  end

  assign input_type = input_msg[MSG_W-1 -: 2];
  assign input_conn = input_msg[MSG_W-3 -: CONN_W];
  assign input_upd  = (input_type == DCH_UPD);

  // Heads. With both lists empty the input register is the head itself, so
  // that a message is taken in the cycle after it arrives.
  assign msg_head = msg_list[0];
  assign upd_head = upd_list[0];
  assign msg_fast = input_valid && !input_upd && (msg_count == '0) && (upd_count == '0);
  assign upd_fast = input_valid &&  input_upd && (msg_count == '0) && (upd_count == '0);

  assign msg_valid = ((msg_count != '0) && (wait_mask[msg_head] == '0)) || msg_fast;
  assign upd_valid = ((upd_count != '0) && (wait_mask[upd_head] == '0)) || upd_fast;

  always_comb begin
    logic [MSG_W-1:0] m;
    logic [MSG_W-1:0] u;
    m = (msg_count != '0) ? slots[msg_head] : input_msg;
    u = (upd_count != '0) ? slots[upd_head] : input_msg;
    msg_type = m[MSG_W-1 -: 2];
    msg_conn = m[MSG_W-3 -: CONN_W];
    msg_data = m[CTX_W-1:0];
    upd_conn = u[MSG_W-3 -: CONN_W];
    upd_way  = u[CTX_W +: WAY_W];
    upd_word = u[CTX_W-1:WORD_W];
    upd_flag = u[0];
  end

  // Pops: the bank pops a head only while it is valid
  assign msg_pop_slot = msg_pop && (msg_count != '0);
  assign upd_pop_slot = upd_pop && (upd_count != '0);
  assign do_push      = input_valid &&
                        !(input_upd ? (upd_pop && (upd_count == '0)) :
                                      (msg_pop && (msg_count == '0)));

  always_comb begin
    freed = '0;
    if (msg_pop_slot) begin
      freed[msg_head] = 1'b1;
    end
    if (upd_pop_slot) begin
      freed[upd_head] = 1'b1;
    end
  end

  // Lowest free slot; a slot freed in this cycle is free from the next
  always_comb begin
    alloc = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!used[s]) begin
        alloc = SLOT_W'(s);
      end
    end
  end

  // Older slots that must leave before the pushed one: every queued update
  // for a message, the queued messages of its connection for an update
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [CONN_W-1:0] conn;
      conn = slots[s][MSG_W-3 -: CONN_W];
      if (input_upd) begin
        push_mask[s] = used[s] && !slot_upd[s] && !freed[s] && (conn == input_conn);
      end else begin
        push_mask[s] = used[s] && slot_upd[s] && !freed[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_push) begin
      slots[alloc] <= input_msg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used      <= '0;
      msg_count <= '0;
      upd_count <= '0;
    end else begin
      used <= (used & ~freed) | ((do_push ? SLOTS'(1) : '0) << alloc);
      msg_count <= msg_count - (SLOT_W + 1)'(msg_pop_slot) +
                   (SLOT_W + 1)'(do_push && !input_upd);
      upd_count <= upd_count - (SLOT_W + 1)'(upd_pop_slot) +
                   (SLOT_W + 1)'(do_push && input_upd);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (do_push && (alloc == SLOT_W'(s))) begin
        slot_upd[s]  <= input_upd;
        wait_mask[s] <= push_mask;
      end else begin
        wait_mask[s] <= wait_mask[s] & ~freed;
      end
    end
  end

  // Order lists: a pop shifts the list down, a push writes behind the last
  always_ff @(posedge clk) begin
    for (int p = 0; p < SLOTS; p++) begin
      logic [SLOT_W:0] msg_tail;
      logic [SLOT_W:0] upd_tail;
      msg_tail = msg_count - (SLOT_W + 1)'(msg_pop_slot);
      upd_tail = upd_count - (SLOT_W + 1)'(upd_pop_slot);
      if (do_push && !input_upd && (msg_tail == (SLOT_W + 1)'(p))) begin
        msg_list[p] <= alloc;
      end else if (msg_pop_slot && (p < SLOTS - 1)) begin
        msg_list[p] <= msg_list[(p < SLOTS - 1) ? p + 1 : p];
      end
      if (do_push && input_upd && (upd_tail == (SLOT_W + 1)'(p))) begin
        upd_list[p] <= alloc;
      end else if (upd_pop_slot && (p < SLOTS - 1)) begin
        upd_list[p] <= upd_list[(p < SLOTS - 1) ? p + 1 : p];
      end
    end
  end

  // Room for the message in the input register and four in flight, which
  // the directory may send after a cycle with dch_ready high
  assign used_next = msg_count + upd_count - (SLOT_W + 1)'(msg_pop_slot) -
                     (SLOT_W + 1)'(upd_pop_slot) + (SLOT_W + 1)'(do_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dch_ready <= 1'b0;
    end else begin
      dch_ready <= enable && (used_next <= (SLOT_W + 1)'(SLOTS - 6));
    end
  end

endmodule
