// ============================================================================
// csc_bank_dirty.sv : dirty flags of the 256 sets by four ways
// ============================================================================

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

  logic [WAYS-1:0] flags [SETS];
  logic [WAYS-1:0] read_flags_next;

  // Flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        flags[s] <= '0;
      end
    end else if (write_valid) begin
      flags[write_set][write_way] <= write_value;
    end
  end

  // Read for L1, with the write of the same edge
  always_comb begin
    read_flags_next = flags[read_set];
    if (write_valid && (write_set == read_set)) begin
      read_flags_next[write_way] = write_value;
    end
  end

  always_ff @(posedge clk) begin
    read_flags <= read_flags_next;
  end

endmodule
