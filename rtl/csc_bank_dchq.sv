// ============================================================================
// csc_bank_dchq.sv : inbound queue of directory-side messages
// ============================================================================
// FILL, INVAL and REFRESH messages wait in a list of their own, in order,
// and are taken one at a time between chain replays. FILL data waits beside
// it in a list of MISS_ENTRIES entries, since every FILL answers one head
// miss entry. Updates wait in a third list and never wait for a message. An
// update of a connection whose FILL is still queued is marked keep, and the
// bank holds its word in the head miss entry for the fill to take. A held-copy
// update of a connection whose INVAL is still queued, with no FILL of it
// queued, is dropped, because the INVAL removes the line first. A message
// never leaves ahead of an older update.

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
  // oldest update
  output logic                 upd_valid,
  output logic [CONN_W-1:0]    upd_conn,
  output logic [WAY_W-1:0]     upd_way,
  output logic [WORD_W-1:0]    upd_word,
  output logic                 upd_flag,
  output logic                 upd_keep,
  input  logic                 upd_pop
);

  // A reader never has more than MISS_ENTRIES FILLs and one INVAL queued,
  // so with six entries for the flight time of dch_ready its message list
  // never lowers dch_ready. Only the owner, which takes no update, can
  // queue more (REFRESH).
  localparam int MSG_SLOTS  = MISS_ENTRIES + 7;
  localparam int MSG_PTR_W  = $clog2(MSG_SLOTS);
  localparam int MSG_CNT_W  = $clog2(MSG_SLOTS + 1);
  localparam int FILL_SLOTS = MISS_ENTRIES;
  localparam int FILL_PTR_W = (FILL_SLOTS > 1) ? $clog2(FILL_SLOTS) : 1;
  localparam int FILL_CNT_W = $clog2(FILL_SLOTS + 1);
  localparam int UPD_SLOTS  = 8;
  localparam int UPD_PTR_W  = 3;
  localparam int UPD_CNT_W  = 4;
  localparam int UPD_W      = CONN_W + WAY_W + WORD_W + 2;
  localparam int INPUT_W    = 2 + CONN_W + WAY_W + CTX_W;

  // Input register
  logic               input_valid;
  logic [INPUT_W-1:0] input_msg;
  logic [1:0]         input_type;
  logic [CONN_W-1:0]  input_conn;
  logic [WAY_W-1:0]   input_way;
  logic [CTX_W-1:0]   input_data;
  logic               input_upd;
  logic               input_fill;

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

  assign input_type = input_msg[INPUT_W-1 -: 2];
  assign input_conn = input_msg[INPUT_W-3 -: CONN_W];
  assign input_way  = input_msg[CTX_W +: WAY_W];
  assign input_data = input_msg[CTX_W-1:0];
  assign input_upd  = (input_type == DCH_UPD);
  assign input_fill = (input_type == DCH_FILL);

  // Lists
  logic [1:0]           msg_type_q  [MSG_SLOTS];
  logic [CONN_W-1:0]    msg_conn_q  [MSG_SLOTS];
  logic [UPD_CNT_W-1:0] msg_older_q [MSG_SLOTS];
  logic [MSG_SLOTS-1:0] msg_used;
  logic [MSG_PTR_W-1:0] msg_read;
  logic [MSG_PTR_W-1:0] msg_write;
  logic [MSG_CNT_W-1:0] msg_count;

  logic [CTX_W-1:0]      fill_data_q [FILL_SLOTS];
  logic [FILL_PTR_W-1:0] fill_read;
  logic [FILL_PTR_W-1:0] fill_write;
  logic [FILL_CNT_W-1:0] fill_count;

  logic [UPD_W-1:0]     upd_q [UPD_SLOTS];
  logic [UPD_PTR_W-1:0] upd_read;
  logic [UPD_PTR_W-1:0] upd_write;
  logic [UPD_CNT_W-1:0] upd_count;

  // Queued messages of the input update's connection
  logic fill_ahead;
  logic inval_ahead;
  logic input_keep;
  logic input_drop;

  always_comb begin
    fill_ahead  = 1'b0;
    inval_ahead = 1'b0;
    for (int s = 0; s < MSG_SLOTS; s++) begin
      if (msg_used[s] && (msg_conn_q[s] == input_conn)) begin
        if (msg_type_q[s] == DCH_FILL) begin
          fill_ahead = 1'b1;
        end
        if (msg_type_q[s] == DCH_INVAL) begin
          inval_ahead = 1'b1;
        end
      end
    end
  end

  assign input_keep = fill_ahead;
  assign input_drop = input_upd && inval_ahead && !fill_ahead && !input_data[0];

  // Entries at the read pointers. The lists need not be a power of two
  // long, so each is selected by comparing the pointer with every entry
  // number, which leaves no index out of range.
  logic [1:0]           head_type;
  logic [CONN_W-1:0]    head_conn;
  logic [UPD_CNT_W-1:0] head_older;
  logic [CTX_W-1:0]     head_data;

  always_comb begin
    head_type  = '0;
    head_conn  = '0;
    head_older = '0;
    head_data  = '0;
    for (int s = 0; s < MSG_SLOTS; s++) begin
      if (msg_read == MSG_PTR_W'(s)) begin
        head_type  = msg_type_q[s];
        head_conn  = msg_conn_q[s];
        head_older = msg_older_q[s];
      end
    end
    for (int s = 0; s < FILL_SLOTS; s++) begin
      if (fill_read == FILL_PTR_W'(s)) begin
        head_data = fill_data_q[s];
      end
    end
  end

  // Heads. With its list empty the input register is the head itself, so
  // that a message or update is taken in the cycle after it arrives.
  logic msg_fast;
  logic upd_fast;

  assign msg_fast = input_valid && !input_upd && (msg_count == '0) && (upd_count == '0);
  assign upd_fast = input_valid && input_upd && !input_drop && (upd_count == '0);

  assign msg_valid = ((msg_count != '0) && (head_older == '0)) || msg_fast;
  assign upd_valid = (upd_count != '0) || upd_fast;

  always_comb begin
    logic [UPD_W-1:0] head;
    if (msg_count != '0) begin
      msg_type = head_type;
      msg_conn = head_conn;
      msg_data = head_data;
    end else begin
      msg_type = input_type;
      msg_conn = input_conn;
      msg_data = input_data;
    end
    head = (upd_count != '0) ? upd_q[upd_read] :
                               {input_conn, input_way, input_data[CTX_W-1:WORD_W],
                                input_data[0], input_keep};
    upd_conn = head[UPD_W-1 -: CONN_W];
    upd_way  = head[UPD_W-CONN_W-1 -: WAY_W];
    upd_word = head[2 +: WORD_W];
    upd_flag = head[1];
    upd_keep = head[0];
  end

  // Pops and pushes. The bank pops a head only while it is valid.
  logic msg_pop_slot;
  logic upd_pop_slot;
  logic fill_pop_slot;
  logic msg_push;
  logic upd_push;
  logic fill_push;

  assign msg_pop_slot  = msg_pop && (msg_count != '0);
  assign upd_pop_slot  = upd_pop && (upd_count != '0);
  assign fill_pop_slot = msg_pop_slot && (head_type == DCH_FILL);
  assign msg_push      = input_valid && !input_upd && !(msg_pop && (msg_count == '0));
  assign upd_push      = input_valid && input_upd && !input_drop && !(upd_pop && (upd_count == '0));
  assign fill_push     = msg_push && input_fill;

  // Message list
  always_ff @(posedge clk) begin
    for (int s = 0; s < MSG_SLOTS; s++) begin
      if (msg_push && (msg_write == MSG_PTR_W'(s))) begin
        msg_type_q[s]  <= input_type;
        msg_conn_q[s]  <= input_conn;
        msg_older_q[s] <= upd_count - UPD_CNT_W'(upd_pop_slot);
      end else if (upd_pop_slot && (msg_older_q[s] != '0)) begin
        msg_older_q[s] <= msg_older_q[s] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_used  <= '0;
      msg_read  <= '0;
      msg_write <= '0;
      msg_count <= '0;
    end else begin
      for (int s = 0; s < MSG_SLOTS; s++) begin
        if (msg_pop_slot && (msg_read == MSG_PTR_W'(s))) begin
          msg_used[s] <= 1'b0;
        end
        if (msg_push && (msg_write == MSG_PTR_W'(s))) begin
          msg_used[s] <= 1'b1;
        end
      end
      if (msg_pop_slot) begin
        msg_read <= (msg_read == MSG_PTR_W'(MSG_SLOTS - 1)) ? '0 : msg_read + 1'b1;
      end
      if (msg_push) begin
        msg_write <= (msg_write == MSG_PTR_W'(MSG_SLOTS - 1)) ? '0 : msg_write + 1'b1;
      end
      msg_count <= msg_count - MSG_CNT_W'(msg_pop_slot) + MSG_CNT_W'(msg_push);
    end
  end

  // FILL data
  always_ff @(posedge clk) begin
    for (int s = 0; s < FILL_SLOTS; s++) begin
      if (fill_push && (fill_write == FILL_PTR_W'(s))) begin
        fill_data_q[s] <= input_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read  <= '0;
      fill_write <= '0;
      fill_count <= '0;
    end else begin
      if (fill_pop_slot) begin
        fill_read <= (fill_read == FILL_PTR_W'(FILL_SLOTS - 1)) ? '0 : fill_read + 1'b1;
      end
      if (fill_push) begin
        fill_write <= (fill_write == FILL_PTR_W'(FILL_SLOTS - 1)) ? '0 : fill_write + 1'b1;
      end
      fill_count <= fill_count - FILL_CNT_W'(fill_pop_slot) + FILL_CNT_W'(fill_push);
    end
  end

  // Update list
  always_ff @(posedge clk) begin
    if (upd_push) begin
      upd_q[upd_write] <= {input_conn, input_way, input_data[CTX_W-1:WORD_W],
                           input_data[0], input_keep};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_read  <= '0;
      upd_write <= '0;
      upd_count <= '0;
    end else begin
      if (upd_pop_slot) begin
        upd_read <= upd_read + 1'b1;
      end
      if (upd_push) begin
        upd_write <= upd_write + 1'b1;
      end
      upd_count <= upd_count - UPD_CNT_W'(upd_pop_slot) + UPD_CNT_W'(upd_push);
    end
  end

  // Room for the message in the input register and four in flight, which
  // the directory may send after a cycle with dch_ready high, in each list
  logic [MSG_CNT_W-1:0] msg_next;
  logic [UPD_CNT_W-1:0] upd_next;

  assign msg_next = msg_count - MSG_CNT_W'(msg_pop_slot) + MSG_CNT_W'(msg_push);
  assign upd_next = upd_count - UPD_CNT_W'(upd_pop_slot) + UPD_CNT_W'(upd_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dch_ready <= 1'b0;
    end else begin
      dch_ready <= enable &&
                   (msg_next <= MSG_CNT_W'(MSG_SLOTS - 6)) &&
                   (upd_next <= UPD_CNT_W'(UPD_SLOTS - 6));
    end
  end

endmodule
