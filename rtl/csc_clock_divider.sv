// ============================================================================
// csc_clock_divider.sv : core clock divided by two
// ============================================================================

// The divided clock leaves through u_output_buffer, whose output Y is where the
// constraints create the divided clock: the tree builder fails on a generated
// clock placed on the register's own output.
//
// rst_n is a clean clk-domain signal. The divided clock makes no rising edge
// after the first clk edge at which rst_n is low, and its first rising edge
// after release comes at the second clk edge at which rst_n is high, so it
// always restarts in the same phase. phase is high in the clk cycle that ends
// with a rising edge of the divided clock.
module csc_clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic clk_divided,
  output logic phase,
  output logic running
);

  logic running_q;
  logic divided_q;
  logic phase_q;

  always_ff @(posedge clk) begin
    running_q <= rst_n;
    divided_q <= running_q & ~divided_q;
    phase_q   <= rst_n & (~running_q | divided_q);
  end

  // Generated clock point
  BUFx4_ASAP7_75t_L u_output_buffer (
    .A (divided_q),
    .Y (clk_divided)
  );

  assign phase   = phase_q;
  assign running = running_q;

endmodule
