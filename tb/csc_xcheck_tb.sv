// ============================================================================
// csc_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

// Every flip-flop and SRAM starts unknown. Inputs are driven to idle values,
// both resets are held for 16 cycles and released, and from then on every
// control output must be 0 or 1 in every cycle. Data outputs may stay unknown
// while their valid is low.
module csc_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 600;

  // Clock and resets
  logic clk = 1'b0;
  logic rst_n;
  logic s_axi_aresetn;

  always #0.4715 clk = ~clk;

  // Ports
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic [3:0]   lk_valid;
  logic [3:0]   lk_ready;
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_hit;
  logic [3:0]   rsp_err;
  logic         fill_ready;
  logic         mem_valid;
  logic         mem_op;
  logic [6:0]   mem_tag;
  logic [3:0]   mem_mask;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [1:0]   s_axi_rresp;
  logic         csr_phase;

  csc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lk0_valid      (lk_valid[0]),
    .lk0_ready      (lk_ready[0]),
    .lk0_conn_id    (20'd0),
    .lk0_opcode     (2'd0),
    .lk0_wdata      (112'd0),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_conn_id   (),
    .rsp0_hit       (rsp_hit[0]),
    .rsp0_err       (rsp_err[0]),
    .rsp0_data      (),
    .lk1_valid      (lk_valid[1]),
    .lk1_ready      (lk_ready[1]),
    .lk1_conn_id    (20'd0),
    .lk1_opcode     (2'd0),
    .lk1_wdata      (112'd0),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_conn_id   (),
    .rsp1_hit       (rsp_hit[1]),
    .rsp1_err       (rsp_err[1]),
    .rsp1_data      (),
    .lk2_valid      (lk_valid[2]),
    .lk2_ready      (lk_ready[2]),
    .lk2_conn_id    (20'd0),
    .lk2_opcode     (2'd0),
    .lk2_wdata      (112'd0),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_conn_id   (),
    .rsp2_hit       (rsp_hit[2]),
    .rsp2_err       (rsp_err[2]),
    .rsp2_data      (),
    .lk3_valid      (lk_valid[3]),
    .lk3_ready      (lk_ready[3]),
    .lk3_conn_id    (20'd0),
    .lk3_opcode     (2'd0),
    .lk3_wdata      (112'd0),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_conn_id   (),
    .rsp3_hit       (rsp_hit[3]),
    .rsp3_err       (rsp_err[3]),
    .rsp3_data      (),
    .fill_valid     (1'b0),
    .fill_ready     (fill_ready),
    .fill_tag       (7'd0),
    .fill_conn_id   (20'd0),
    .fill_data      (512'd0),
    .mem_valid      (mem_valid),
    .mem_ready      (1'b1),
    .mem_op         (mem_op),
    .mem_tag        (mem_tag),
    .mem_conn_id    (),
    .mem_mask       (mem_mask),
    .mem_data       (),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (8'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (8'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (),
    .s_axi_rresp    (s_axi_rresp),
    .csr_phase      (csr_phase)
  );

  // Control outputs, and fields that count only with their valid
  logic [31:0] control;
  logic        qualified_unknown;

  assign control = {lk_ready, rsp_valid, fill_ready, mem_valid,
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                    csr_phase, scan_out};

  always_comb begin
    qualified_unknown = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      if (rsp_valid[stage] === 1'b1 && $isunknown({rsp_hit[stage], rsp_err[stage]})) begin
        qualified_unknown = 1'b1;
      end
    end
    if (mem_valid === 1'b1 && $isunknown({mem_op, mem_tag, mem_mask})) begin
      qualified_unknown = 1'b1;
    end
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
      qualified_unknown = 1'b1;
    end
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) begin
      qualified_unknown = 1'b1;
    end
  end

  // Stimulus and check
  int unknown_cycles;

  initial begin
    scan_in = '0;
    lk_valid = '0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    unknown_cycles = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      if ($isunknown(control) || qualified_unknown) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("XCHECK unknown control output at %0t: %b %b", $time, control, qualified_unknown);
        end
      end
    end

    if (unknown_cycles != 0) begin
      $error("XCHECK FAIL: control outputs unknown in %0d cycles after reset", unknown_cycles);
    end else begin
      $display("XCHECK PASS: every control output known for %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
