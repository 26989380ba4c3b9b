// ============================================================================
// csc_top_lookup.sv : lookup port gate beside the west pins
// ============================================================================

// Each lookup port has its own copy of the open flag, so that the flag, the
// two gates and the accepted flag sit at their own port's pins.
module csc_top_lookup (
  input  logic clk,
  input  logic open_next,

  // Pins
  input  logic pin_valid,
  output logic pin_ready,

  // Bank
  output logic bank_valid,
  input  logic bank_ready,

  // Accepted in the last cycle
  output logic accepted
);

  logic open_q;
  logic accepted_q;

  always_ff @(posedge clk) begin
    open_q <= open_next;
  end

  // Valid is gated as well as ready, so that a bank never takes a request
  // that its port did not transfer
  assign bank_valid = pin_valid & open_q;
  assign pin_ready  = bank_ready & open_q;

  // No reset: the open flag closes before the core reset falls,
  // and a closed port accepts nothing
  always_ff @(posedge clk) begin
    accepted_q <= bank_valid & bank_ready;
  end

  assign accepted = accepted_q;

endmodule
