// ============================================================================
// csc_bank_outq.sv : directory requests and write-backs in order
// ============================================================================

// Entry 0 drives the ports. A transfer is seen one cycle late through a
// register, so that dreq_ready and wb_ready each reach a single gate, and the
// head offers its dreq only after its write-back has been taken.
module csc_bank_outq
  import csc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push,
  input  logic [2:0]           push_type,
  input  logic [CONN_W-1:0]    push_conn,
  input  logic [WAY_W-1:0]     push_way,
  input  logic                 push_victim_valid,
  input  logic [TAG_W-1:0]     push_victim_tag,
  input  logic                 push_dirty,
  input  logic                 push_held,
  input  logic                 push_wb,
  input  logic [CTX_W-1:0]     push_data,
  output logic [3:0]           count,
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
  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic [CONN_W-1:0]    wb_conn_id,
  output logic [CTX_W-1:0]     wb_data
);

  localparam int OUT_ENTRIES = 8;

  typedef struct packed {
    logic [2:0]          dtype;
    logic [CONN_W-1:0]   conn;
    logic [WAY_W-1:0]    way;
    logic                victim_valid;
    logic [TAG_W-1:0]    victim_tag;
    logic                dirty;
    logic                held;
    logic                wb;
    logic                wb_victim;
    logic [CTX_W-1:0]    data;
  } entry_t;

  entry_t     slots [OUT_ENTRIES];
  entry_t     push_entry;
  logic       wb_phase;
  logic       dreq_phase;
  logic       wb_taken;
  logic       dreq_taken;
  logic       pop;
  logic [3:0] count_after_pop;
  logic [3:0] count_next;
  logic [3:0] push_index;
  logic [CONN_W-1:0] head_wb_conn;

  assign push_entry = {push_type, push_conn, push_way, push_victim_valid, push_victim_tag,
                       push_dirty, push_held, push_wb, (push_type == DREQ_MISS), push_data};

  // Handshakes
  assign wb_valid   = wb_phase & ~wb_taken;
  assign dreq_valid = dreq_phase & ~dreq_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_taken   <= 1'b0;
      dreq_taken <= 1'b0;
    end else begin
      wb_taken   <= wb_valid & wb_ready;
      dreq_taken <= dreq_valid & dreq_ready;
    end
  end

  assign pop             = dreq_taken;
  assign count_after_pop = pop ? (count - 1'b1) : count;
  assign count_next      = push ? (count_after_pop + 1'b1) : count_after_pop;
  assign push_index      = count_after_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Storage, shifted on a pop
  always_ff @(posedge clk) begin
    for (int i = 0; i < OUT_ENTRIES; i++) begin
      if (push && (push_index == 4'(i))) begin
        slots[i] <= push_entry;
      end else if (pop && (i < OUT_ENTRIES - 1)) begin
        slots[i] <= slots[i + 1];
      end
    end
  end

  // Head phases: write-back first, then the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_phase   <= 1'b0;
      dreq_phase <= 1'b0;
    end else if (pop || (count == '0)) begin
      if (pop && (count > 4'd1)) begin
        wb_phase   <= slots[1].wb;
        dreq_phase <= !slots[1].wb;
      end else if (push && (count_after_pop == '0)) begin
        wb_phase   <= push_entry.wb;
        dreq_phase <= !push_entry.wb;
      end else begin
        wb_phase   <= 1'b0;
        dreq_phase <= 1'b0;
      end
    end else if (wb_taken) begin
      wb_phase   <= 1'b0;
      dreq_phase <= 1'b1;
    end
  end

  // Ports
  assign dreq_type         = slots[0].dtype;
  assign dreq_conn_id      = slots[0].conn;
  assign dreq_way          = slots[0].way;
  assign dreq_victim_valid = slots[0].victim_valid;
  assign dreq_victim_tag   = slots[0].victim_tag;
  assign dreq_dirty        = slots[0].dirty;
  assign dreq_held         = slots[0].held;
  assign dreq_word         = slots[0].data[CTX_W-1:WORD_W];
  assign wb_data           = slots[0].data;

  assign wb_conn_id        = head_wb_conn;

  // A victim's write-back carries the victim's ID, rebuilt from its tag when
  // the entry becomes the head
  function automatic logic [CONN_W-1:0] wb_conn_of(input logic victim,
                                                   input logic [TAG_W-1:0] victim_tag,
                                                   input logic [CONN_W-1:0] conn);
    return victim ? {victim_tag, conn[INDEX_W-1:0]} : conn;
  endfunction

  always_ff @(posedge clk) begin
    if (pop && (count > 4'd1)) begin
      head_wb_conn <= wb_conn_of(slots[1].wb_victim, slots[1].victim_tag, slots[1].conn);
    end else if (push && (count_after_pop == '0)) begin
      head_wb_conn <= wb_conn_of(push_entry.wb_victim, push_entry.victim_tag, push_entry.conn);
    end
  end

endmodule
