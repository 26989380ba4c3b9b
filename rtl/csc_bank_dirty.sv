// ============================================================================
// csc_bank_dirty.sv : dirty flags of the 256 sets by four ways
// ============================================================================

// A write from L2 is registered and lands one edge later, so the late way
// select reaches a single register. Reads for L1 see both the registered
// write and the one of the same edge. The flags need no reset, because a
// flag is read only for a valid way and every fill clears its way's flag.
module csc_bank_dirty
  import csc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [INDEX_W-1:0]   read_set,
  input  logic                 write_valid,
  input  logic [INDEX_W-1:0]   write_set,
  input  logic [WAY_W-1:0]     write_way,
  input  logic                 write_value,
  output logic [WAYS-1:0]      read_flags
);

  logic [WAYS-1:0]    flags [SETS];
  logic               held_valid;
  logic [INDEX_W-1:0] held_set;
  logic [WAY_W-1:0]   held_way;
  logic               held_value;
  logic [WAYS-1:0]    read_flags_next;

  // Registered write
  always_ff @(posedge clk) begin
    held_valid <= write_valid;
    held_set   <= write_set;
    held_way   <= write_way;
    held_value <= write_value;
    if (!rst_n) begin
      held_valid <= 1'b0;
    end
  end

  // Flags
  always_ff @(posedge clk) begin
    if (held_valid) begin
      flags[held_set][held_way] <= held_value;
    end
  end

  // Read for L1, newest write last
  always_comb begin
    read_flags_next = flags[read_set];
    if (held_valid && (held_set == read_set)) begin
      read_flags_next[held_way] = held_value;
    end
    if (write_valid && (write_set == read_set)) begin
      read_flags_next[write_way] = write_value;
    end
  end

  always_ff @(posedge clk) begin
    read_flags <= read_flags_next;
  end

endmodule
