// ============================================================================
// csc_top_response.sv : response registers at the east pins
// ============================================================================

module csc_top_response
  import csc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n_next,

  // Banks
  input  logic [NUM_STAGES-1:0]        bank_valid,
  input  logic [NUM_STAGES*CONN_W-1:0] bank_conn_id,
  input  logic [NUM_STAGES-1:0]        bank_hit,
  input  logic [NUM_STAGES-1:0]        bank_err,
  input  logic [NUM_STAGES*CTX_W-1:0]  bank_data,

  // Pins
  output logic [NUM_STAGES-1:0]        rsp_valid,
  output logic [NUM_STAGES*CONN_W-1:0] rsp_conn_id,
  output logic [NUM_STAGES-1:0]        rsp_hit,
  output logic [NUM_STAGES-1:0]        rsp_err,
  output logic [NUM_STAGES*CTX_W-1:0]  rsp_data
);

  // Each port keeps its own copy of the core reset, loaded from the same
  // stage as the core's, so that the reset stays beside the port's pins
  // inside the fenced strip.
  logic [NUM_STAGES-1:0] reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= {NUM_STAGES{reset_n_next}};
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STAGES; s++) begin
      if (!reset_n_q[s]) begin
        rsp_valid[s] <= 1'b0;
        rsp_hit[s]   <= 1'b0;
        rsp_err[s]   <= 1'b0;
      end else begin
        rsp_valid[s] <= bank_valid[s];
        rsp_hit[s]   <= bank_hit[s];
        rsp_err[s]   <= bank_err[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_conn_id <= bank_conn_id;
    rsp_data    <= bank_data;
  end

endmodule
