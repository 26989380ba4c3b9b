// ============================================================================
// csc_clock_mux.sv : register clock or core clock for scan shift
// ============================================================================

// test_mode is static in each mode. The constraints create the register clock
// on u_mux/Y, which is the root of every clk_reg sink.
module csc_clock_mux (
  input  logic clk_function,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic function_select;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (function_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_function),
    .A2 (function_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
