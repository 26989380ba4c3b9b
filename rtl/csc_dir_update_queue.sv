// ============================================================================
// csc_dir_update_queue.sv : owner update queue with issue and commit
// ============================================================================

module csc_dir_update_queue
  import csc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic                 hold,

  // Owner side
  input  logic                 in_valid,
  input  logic [CONN_W-1:0]    in_conn_id,
  input  logic [WORD_W-1:0]    in_word,
  output logic                 in_ready,

  // Engine side
  output logic                 issue_valid,
  output logic [CONN_W-1:0]    issue_conn_id,
  output logic [WORD_W-1:0]    issue_word,
  input  logic                 issue,
  input  logic                 commit,
  input  logic                 rewind
);

  // Sixteen entries: dupd_ready falls once three updates are held, and up to
  // eight more arrive before the owner's lookup port stops.
  localparam int ENTRIES = 16;
  localparam int PTR_W   = 4;

  logic                 input_valid;
  logic [CONN_W-1:0]    slot_conn_id [ENTRIES];
  logic [WORD_W-1:0]    slot_word [ENTRIES];
  logic [PTR_W-1:0]     write_ptr;
  logic [PTR_W-1:0]     issue_ptr;
  logic [PTR_W-1:0]     commit_ptr;
  logic [PTR_W-1:0]     tail;
  logic [PTR_W-1:0]     issue_ptr_next;
  logic [PTR_W-1:0]     held;

  // The pins are written straight into the slot after the last entry in
  // every cycle, so an update can be issued in the cycle after it arrives.
  // Only a set input_valid makes the slot an entry.
  assign tail      = write_ptr + {{(PTR_W-1){1'b0}}, input_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_conn_id[tail] <= in_conn_id;
    slot_word[tail]    <= in_word;
  end

  // Pointers
  always_comb begin
    issue_ptr_next = issue_ptr;
    if (rewind) begin
      issue_ptr_next = commit_ptr;
    end else if (issue) begin
      issue_ptr_next = issue_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      issue_ptr  <= '0;
      commit_ptr <= '0;
    end else begin
      write_ptr <= tail;
      issue_ptr <= issue_ptr_next;
      if (commit) begin
        commit_ptr <= commit_ptr + 1'b1;
      end
    end
  end

  assign issue_valid   = (issue_ptr != tail);
  assign issue_conn_id = slot_conn_id[issue_ptr];
  assign issue_word    = slot_word[issue_ptr];

  // Owner hold, counted from the last commit so that it waits for no
  // decision of the engine
  assign held = tail - commit_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & ~hold & (held < 4'd3);
    end
  end

endmodule
