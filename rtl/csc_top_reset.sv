// ============================================================================
// csc_top_reset.sv : reset sequencing of the core and register domains
// ============================================================================

// Both reset pins assert asynchronously into their reset synchronizers. The
// synchronizer outputs can fall at any time, so each is sampled once more by a
// plain synchronizer. The resulting requests change only at clk edges, and
// every synchronous-reset flip-flop of a domain therefore clears at one edge.
//
// Edges below are counted from the fall of the reset pin.
//
// Core domain: the request (low after edge 2) reaches the register domain by
// edge 5, where it blocks the event counters. core_reset_n falls three edges
// after the request, so the core clears at edge 6.
//
// Register domain: the request stops the divider at once (no clk_reg rising
// edge after edge 3). register_clear_n falls one edge later, while clk_reg is
// still, and clears the clk_reg reset synchronizer. On release register_clear_n
// rises one clk cycle before the divider's first rising edge, and the register
// logic is released two clk_reg edges later.
module csc_top_reset (
  input  logic clk,
  input  logic clk_reg,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic test_mode,
  input  logic divider_running,
  output logic core_request_n,
  output logic core_reset_n,
  output logic core_reset_n_next,
  output logic core_clear_start,
  output logic register_request_n,
  output logic register_reset_n,
  output logic both_reset
);

  // ==========================================================================
  // Core domain
  // ==========================================================================
  logic core_sync_n;
  logic core_stage_q;
  logic core_block_q;
  logic core_reset_n_q;
  logic core_reset_delay_q;

  csc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_sync_n)
  );

  csc_sync u_core_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (core_sync_n),
    .data_out (core_request_n)
  );

  always_ff @(posedge clk) begin
    core_stage_q       <= core_request_n;
    core_block_q       <= core_stage_q;
    core_reset_n_q     <= core_block_q;
    core_reset_delay_q <= core_reset_n_q;
  end

  assign core_reset_n      = core_reset_n_q;
  assign core_reset_n_next = core_block_q;
  assign core_clear_start = core_reset_delay_q & ~core_reset_n_q;

  // ==========================================================================
  // Register domain
  // ==========================================================================
  logic register_sync_n;
  logic register_clear_n_q;

  csc_reset_sync u_register_reset_sync (
    .clk       (clk),
    .rst_n     (s_axi_aresetn),
    .test_mode (test_mode),
    .reset_n   (register_sync_n)
  );

  csc_sync u_register_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (register_sync_n),
    .data_out (register_request_n)
  );

  always_ff @(posedge clk) begin
    register_clear_n_q <= register_request_n | divider_running;
  end

  csc_reset_sync u_register_logic_reset_sync (
    .clk       (clk_reg),
    .rst_n     (register_clear_n_q),
    .test_mode (test_mode),
    .reset_n   (register_reset_n)
  );

  // Both domains
  assign both_reset = ~core_request_n & ~register_request_n;

endmodule
