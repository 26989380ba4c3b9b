// ============================================================================
// csc_reset_crossing_tb.sv : one reset domain alone against the other
// ============================================================================

`timescale 1ns/1ps

// Two tops run side by side on one clock and the same stimulus. The reference
// never sees a reset of one domain alone. The tested top takes rst_n alone or
// s_axi_aresetn alone, and when its domain clears, the flip-flops of that
// domain that feed the other one are forced to X or to their complement. From
// the reset's assertion to the end of the case, the running domain of the
// tested top must be known and equal to the reference in every cycle.
module csc_reset_crossing_tb;

  import csc_pkg::*;

  localparam int REFERENCE = 0;
  localparam int TESTED    = 1;

  localparam int RESET_CYCLES  = 20;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int DRAIN_CYCLES  = 120;
  localparam int QUIET_LIMIT   = 2000;
  localparam int INIT_LIMIT    = 600;
  localparam int FILL_DELAY    = 6;
  localparam int REPORT_LIMIT  = 4;

  localparam logic [7:0] REG_CTRL       = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h04;
  localparam logic [7:0] REG_SHARE      = 8'h08;
  localparam logic [7:0] REG_CONN_INVAL = 8'h0C;
  localparam logic [7:0] REG_ECC_INJECT = 8'h10;

  // ==========================================================================
  // Clock
  // ==========================================================================
  localparam realtime HALF_PERIOD = 0.4715;
  localparam realtime PERIOD      = 2 * HALF_PERIOD;

  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // ==========================================================================
  // Signals of both tops
  // ==========================================================================
  logic         rst_n          [2];
  logic         s_axi_aresetn  [2];

  logic [3:0]   lk_valid;
  logic [19:0]  lk_conn_id     [4];
  logic [1:0]   lk_opcode      [4];
  logic [111:0] lk_wdata       [4];

  logic [3:0]   lk_ready       [2];
  logic [3:0]   rsp_valid      [2];
  logic [19:0]  rsp_conn_id    [2][4];
  logic [3:0]   rsp_hit        [2];
  logic [3:0]   rsp_err        [2];
  logic [111:0] rsp_data       [2][4];

  logic         fill_valid     [2];
  logic         fill_ready     [2];
  logic [6:0]   fill_tag       [2];
  logic [19:0]  fill_conn_id   [2];
  logic [511:0] fill_data      [2];
  logic         mem_valid      [2];
  logic         mem_op         [2];
  logic [6:0]   mem_tag        [2];
  logic [19:0]  mem_conn_id    [2];
  logic [3:0]   mem_mask       [2];
  logic [511:0] mem_data       [2];

  logic         s_axi_awvalid  [2];
  logic         s_axi_awready  [2];
  logic [7:0]   s_axi_awaddr   [2];
  logic         s_axi_wvalid   [2];
  logic         s_axi_wready   [2];
  logic [31:0]  s_axi_wdata    [2];
  logic         s_axi_bvalid   [2];
  logic         s_axi_bready   [2];
  logic [1:0]   s_axi_bresp    [2];
  logic         s_axi_arvalid  [2];
  logic         s_axi_arready  [2];
  logic [7:0]   s_axi_araddr   [2];
  logic         s_axi_rvalid   [2];
  logic         s_axi_rready   [2];
  logic [31:0]  s_axi_rdata    [2];
  logic [1:0]   s_axi_rresp    [2];
  logic         csr_phase      [2];
  logic [11:0]  scan_out       [2];

  // Running-domain state, read from inside each top
  logic [31:0]  register_value [2][18];
  logic [31:0]  core_value     [2][16];
  logic         clk_reg        [2];
  logic         core_reset_n   [2];
  logic         register_reset_n [2];

  bit           dma_reset;

  for (genvar unit = 0; unit < 2; unit++) begin : units

    csc_top dut (
      .clk            (clk),
      .rst_n          (rst_n[unit]),
      .s_axi_aresetn  (s_axi_aresetn[unit]),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        (12'd0),
      .scan_out       (scan_out[unit]),
      .lk0_valid      (lk_valid[0]),
      .lk0_ready      (lk_ready[unit][0]),
      .lk0_conn_id    (lk_conn_id[0]),
      .lk0_opcode     (lk_opcode[0]),
      .lk0_wdata      (lk_wdata[0]),
      .rsp0_valid     (rsp_valid[unit][0]),
      .rsp0_conn_id   (rsp_conn_id[unit][0]),
      .rsp0_hit       (rsp_hit[unit][0]),
      .rsp0_err       (rsp_err[unit][0]),
      .rsp0_data      (rsp_data[unit][0]),
      .lk1_valid      (lk_valid[1]),
      .lk1_ready      (lk_ready[unit][1]),
      .lk1_conn_id    (lk_conn_id[1]),
      .lk1_opcode     (lk_opcode[1]),
      .lk1_wdata      (lk_wdata[1]),
      .rsp1_valid     (rsp_valid[unit][1]),
      .rsp1_conn_id   (rsp_conn_id[unit][1]),
      .rsp1_hit       (rsp_hit[unit][1]),
      .rsp1_err       (rsp_err[unit][1]),
      .rsp1_data      (rsp_data[unit][1]),
      .lk2_valid      (lk_valid[2]),
      .lk2_ready      (lk_ready[unit][2]),
      .lk2_conn_id    (lk_conn_id[2]),
      .lk2_opcode     (lk_opcode[2]),
      .lk2_wdata      (lk_wdata[2]),
      .rsp2_valid     (rsp_valid[unit][2]),
      .rsp2_conn_id   (rsp_conn_id[unit][2]),
      .rsp2_hit       (rsp_hit[unit][2]),
      .rsp2_err       (rsp_err[unit][2]),
      .rsp2_data      (rsp_data[unit][2]),
      .lk3_valid      (lk_valid[3]),
      .lk3_ready      (lk_ready[unit][3]),
      .lk3_conn_id    (lk_conn_id[3]),
      .lk3_opcode     (lk_opcode[3]),
      .lk3_wdata      (lk_wdata[3]),
      .rsp3_valid     (rsp_valid[unit][3]),
      .rsp3_conn_id   (rsp_conn_id[unit][3]),
      .rsp3_hit       (rsp_hit[unit][3]),
      .rsp3_err       (rsp_err[unit][3]),
      .rsp3_data      (rsp_data[unit][3]),
      .fill_valid     (fill_valid[unit]),
      .fill_ready     (fill_ready[unit]),
      .fill_tag       (fill_tag[unit]),
      .fill_conn_id   (fill_conn_id[unit]),
      .fill_data      (fill_data[unit]),
      .mem_valid      (mem_valid[unit]),
      .mem_ready      (1'b1),
      .mem_op         (mem_op[unit]),
      .mem_tag        (mem_tag[unit]),
      .mem_conn_id    (mem_conn_id[unit]),
      .mem_mask       (mem_mask[unit]),
      .mem_data       (mem_data[unit]),
      .s_axi_awvalid  (s_axi_awvalid[unit]),
      .s_axi_awready  (s_axi_awready[unit]),
      .s_axi_awaddr   (s_axi_awaddr[unit]),
      .s_axi_wvalid   (s_axi_wvalid[unit]),
      .s_axi_wready   (s_axi_wready[unit]),
      .s_axi_wdata    (s_axi_wdata[unit]),
      .s_axi_wstrb    (4'hF),
      .s_axi_bvalid   (s_axi_bvalid[unit]),
      .s_axi_bready   (s_axi_bready[unit]),
      .s_axi_bresp    (s_axi_bresp[unit]),
      .s_axi_arvalid  (s_axi_arvalid[unit]),
      .s_axi_arready  (s_axi_arready[unit]),
      .s_axi_araddr   (s_axi_araddr[unit]),
      .s_axi_rvalid   (s_axi_rvalid[unit]),
      .s_axi_rready   (s_axi_rready[unit]),
      .s_axi_rdata    (s_axi_rdata[unit]),
      .s_axi_rresp    (s_axi_rresp[unit]),
      .csr_phase      (csr_phase[unit])
    );

    // Register domain
    assign register_value[unit][0]  = {dut.u_registers.ctrl_enable, dut.u_registers.share_readers,
                                       dut.u_registers.share_owner};
    assign register_value[unit][1]  = {dut.u_registers.inval_conn_id};
    assign register_value[unit][2]  = {dut.u_registers.inject_stage, dut.u_registers.inject_mask};
    assign register_value[unit][3]  = {dut.u_registers.ctrl_written, dut.u_registers.share_written,
                                       dut.u_registers.inval_written, dut.u_registers.inject_written,
                                       dut.u_registers.inval_hold_q};
    assign register_value[unit][4]  = dut.u_registers.hit_count_q[0];
    assign register_value[unit][5]  = dut.u_registers.hit_count_q[1];
    assign register_value[unit][6]  = dut.u_registers.hit_count_q[2];
    assign register_value[unit][7]  = dut.u_registers.hit_count_q[3];
    assign register_value[unit][8]  = dut.u_registers.miss_count_q[0];
    assign register_value[unit][9]  = dut.u_registers.miss_count_q[1];
    assign register_value[unit][10] = dut.u_registers.miss_count_q[2];
    assign register_value[unit][11] = dut.u_registers.miss_count_q[3];
    assign register_value[unit][12] = dut.u_registers.corr_count_q;
    assign register_value[unit][13] = dut.u_registers.det_count_q;
    assign register_value[unit][14] = {dut.u_registers.aw_full_q, dut.u_registers.aw_ready_q,
                                       dut.u_registers.w_full_q, dut.u_registers.w_ready_q,
                                       dut.u_registers.b_valid_q, dut.u_registers.b_resp_q,
                                       dut.u_registers.ar_ready_q, dut.u_registers.r_valid_q,
                                       dut.u_registers.r_resp_q};
    assign register_value[unit][15] = {s_axi_awready[unit], s_axi_wready[unit], s_axi_bvalid[unit],
                                       s_axi_arready[unit], s_axi_rvalid[unit]};
    assign register_value[unit][16] = s_axi_bvalid[unit] ? 32'(s_axi_bresp[unit]) : 32'd0;
    assign register_value[unit][17] = {csr_phase[unit]};

    // Core: copies of CTRL and SHARE, pulses, status and the ports
    assign core_value[unit][0]  = {dut.u_config.cfg_enable, dut.u_config.cfg_readers, dut.u_config.cfg_owner,
                                   dut.u_config.owner_select};
    assign core_value[unit][1]  = {dut.u_config.written_enable, dut.u_config.written_readers,
                                   dut.u_config.written_owner, dut.u_config.share_pending_q,
                                   dut.u_config.reload_pending_q};
    assign core_value[unit][2]  = {dut.u_config.cfg_inject_valid, dut.u_config.cfg_inject_mask};
    assign core_value[unit][3]  = {dut.u_config.cfg_inval_valid, dut.u_config.cfg_inval_start,
                                   dut.u_config.cfg_inval_conn_id};
    assign core_value[unit][4]  = {dut.u_config.init_done_q, dut.u_config.inval_busy_q,
                                   dut.u_config.inval_cover_q, dut.u_config.lookup_open,
                                   dut.u_config.outstanding_q, dut.u_config.quiet_count_q};
    assign core_value[unit][5]  = {lk_ready[unit], rsp_valid[unit], fill_ready[unit], mem_valid[unit]};
    assign core_value[unit][6]  = {rsp_valid[unit][0] ? {rsp_hit[unit][0], rsp_err[unit][0], rsp_conn_id[unit][0]} : 22'd0};
    assign core_value[unit][7]  = {rsp_valid[unit][1] ? {rsp_hit[unit][1], rsp_err[unit][1], rsp_conn_id[unit][1]} : 22'd0};
    assign core_value[unit][8]  = {rsp_valid[unit][2] ? {rsp_hit[unit][2], rsp_err[unit][2], rsp_conn_id[unit][2]} : 22'd0};
    assign core_value[unit][9]  = {rsp_valid[unit][3] ? {rsp_hit[unit][3], rsp_err[unit][3], rsp_conn_id[unit][3]} : 22'd0};
    assign core_value[unit][10] = {mem_valid[unit] ? {mem_op[unit], mem_tag[unit], mem_mask[unit], mem_conn_id[unit]} : 32'd0};
    assign core_value[unit][11] = {dut.core_request_n, dut.core_reset_n};
    assign core_value[unit][12] = {dut.u_config.inval_waiting_q, dut.u_config.inval_settle_q,
                                   dut.u_config.inval_pending_q};
    assign core_value[unit][13] = '0;
    assign core_value[unit][14] = '0;
    assign core_value[unit][15] = '0;

    assign clk_reg[unit]          = dut.clk_reg;
    assign core_reset_n[unit]     = dut.core_reset_n;
    assign register_reset_n[unit] = dut.register_reset_n;

    // ========================================================================
    // DMA engine: fills answered in order after FILL_DELAY cycles
    // ========================================================================
    typedef struct {
      logic [6:0]  tag;
      logic [19:0] conn;
      int          due;
    } beat_t;

    logic [511:0] memory [int];
    beat_t        beats [$];
    bit           beat_shown;
    int           cycle;

    function automatic logic [511:0] memory_beat(logic [19:0] conn);
      logic [511:0] beat;
      logic [31:0]  state;
      if (memory.exists(int'(conn))) begin
        return memory[int'(conn)];
      end
      beat = '0;
      state = {12'd0, conn};
      for (int stage = 0; stage < NUM_STAGES; stage++) begin
        for (int part = 0; part < 3; part++) begin
          state = state * 32'd1103515245 + 32'd12345;
          beat[SLOT_W*stage + 32*part +: 32] = state;
        end
        state = state * 32'd1103515245 + 32'd12345;
        beat[SLOT_W*stage + 96 +: 16] = state[15:0];
      end
      return beat;
    endfunction

    always @(posedge clk) begin
      cycle <= cycle + 1;
      if (dma_reset) begin
        beats.delete();
        memory.delete();
        beat_shown = 1'b0;
      end else begin
        if (beat_shown && fill_ready[unit] === 1'b1) begin
          beat_shown = 1'b0;
        end
        if (mem_valid[unit] === 1'b1) begin
          if (mem_op[unit] == MEM_OP_FILL) begin
            beats.push_back('{tag: mem_tag[unit], conn: mem_conn_id[unit], due: cycle + FILL_DELAY});
          end else begin
            logic [511:0] beat;
            beat = memory_beat(mem_conn_id[unit]);
            for (int stage = 0; stage < NUM_STAGES; stage++) begin
              if (mem_mask[unit][stage]) begin
                beat[SLOT_W*stage +: CTX_W] = mem_data[unit][SLOT_W*stage +: CTX_W];
              end
            end
            memory[int'(mem_conn_id[unit])] = beat;
          end
        end
      end
    end

    always @(negedge clk) begin
      if (!beat_shown && beats.size() > 0 && beats[0].due <= cycle) begin
        beat_t beat;
        beat = beats.pop_front();
        beat_shown = 1'b1;
        fill_tag[unit] <= beat.tag;
        fill_conn_id[unit] <= beat.conn;
        fill_data[unit] <= memory_beat(beat.conn);
      end
      fill_valid[unit] <= beat_shown;
    end

    initial begin
      cycle = 0;
      beat_shown = 1'b0;
      fill_valid[unit] = 1'b0;
      fill_tag[unit] = '0;
      fill_conn_id[unit] = '0;
      fill_data[unit] = '0;
    end

  end

  // ==========================================================================
  // Lookup traffic, the same for both tops
  // ==========================================================================
  // A request is held until the reference takes it. Where the tested top
  // disagrees, its ready differs and the comparison reports it.
  bit traffic_on;
  bit presenting [4];

  function automatic logic [19:0] pool_conn(int index);
    return 20'(index * 20'h01011 + 20'h00300);
  endfunction

  always @(posedge clk) begin
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      if (presenting[stage] && lk_ready[REFERENCE][stage] === 1'b1) begin
        presenting[stage] = 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      if (!presenting[stage] && traffic_on && $urandom_range(99) < 60) begin
        int draw;
        draw = $urandom_range(99);
        presenting[stage] = 1'b1;
        lk_conn_id[stage] <= pool_conn($urandom_range(15));
        lk_opcode[stage] <= (draw < 50) ? OP_READ : (draw < 90) ? OP_WRITE : OP_EVICT;
        lk_wdata[stage] <= {$urandom, $urandom, $urandom, $urandom};
      end
      lk_valid[stage] <= presenting[stage];
    end
  end

  // ==========================================================================
  // AXI master of one top
  // ==========================================================================
  // Outputs change at falling clk edges. A handshake counts at a rising clk
  // edge at which clk_reg rises, which csr_phase marks in the cycle before.
  task automatic axi_access(input int unit, input bit write, input logic [7:0] address,
                            input logic [31:0] value, output logic [31:0] data,
                            output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit done;
    int ticks;

    address_done = 1'b0;
    data_done = !write;
    done = 1'b0;
    ticks = 0;
    data = 'x;
    response = 'x;

    @(negedge clk);
    if (write) begin
      s_axi_awaddr[unit] <= address;
      s_axi_wdata[unit] <= value;
      s_axi_awvalid[unit] <= 1'b1;
      s_axi_wvalid[unit] <= 1'b1;
      s_axi_bready[unit] <= 1'b1;
    end else begin
      s_axi_araddr[unit] <= address;
      s_axi_arvalid[unit] <= 1'b1;
      s_axi_rready[unit] <= 1'b1;
    end

    while (!done) begin
      @(posedge clk);
      if (csr_phase[unit] === 1'b1) begin
        if (s_axi_awvalid[unit] && s_axi_awready[unit] === 1'b1) address_done = 1'b1;
        if (s_axi_wvalid[unit] && s_axi_wready[unit] === 1'b1) data_done = 1'b1;
        if (s_axi_arvalid[unit] && s_axi_arready[unit] === 1'b1) address_done = 1'b1;
        if (write && s_axi_bvalid[unit] === 1'b1) begin
          response = s_axi_bresp[unit];
          done = 1'b1;
        end
        if (!write && s_axi_rvalid[unit] === 1'b1) begin
          data = s_axi_rdata[unit];
          response = s_axi_rresp[unit];
          done = 1'b1;
        end
      end
      @(negedge clk);
      if (address_done) begin
        s_axi_awvalid[unit] <= 1'b0;
        s_axi_arvalid[unit] <= 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid[unit] <= 1'b0;
      end
      if (done) begin
        s_axi_bready[unit] <= 1'b0;
        s_axi_rready[unit] <= 1'b0;
      end
      ticks++;
      if (ticks > 100 && !done) begin
        note_failure($sformatf("top %0d: AXI access to %02h got no response", unit, address));
        s_axi_awvalid[unit] <= 1'b0;
        s_axi_wvalid[unit] <= 1'b0;
        s_axi_arvalid[unit] <= 1'b0;
        done = 1'b1;
      end
    end
  endtask

  // The same access on both tops
  task automatic axi_both(input bit write, input logic [7:0] address, input logic [31:0] value,
                          output logic [31:0] data [2], output logic [1:0] response [2]);
    logic [31:0] data_0;
    logic [31:0] data_1;
    logic [1:0]  response_0;
    logic [1:0]  response_1;
    fork
      axi_access(REFERENCE, write, address, value, data_0, response_0);
      axi_access(TESTED, write, address, value, data_1, response_1);
    join
    data[0] = data_0;
    data[1] = data_1;
    response[0] = response_0;
    response[1] = response_1;
  endtask

  task automatic write_both(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data [2];
    logic [1:0]  response [2];
    axi_both(1'b1, address, value, data, response);
    if (response[0] !== 2'b00 || response[1] !== 2'b00) begin
      note_failure($sformatf("setup write of %08h to %02h answered %b and %b",
                             value, address, response[0], response[1]));
    end
  endtask

  // ==========================================================================
  // Judging
  // ==========================================================================
  typedef enum {NONE, CORE_RESET, REGISTER_RESET} judged_t;

  judged_t judged = NONE;
  int      unknown_cycles;
  int      changed_cycles;
  int      case_failures;
  int      reports;
  int      setup_failures;

  function automatic void note_failure(string message);
    case_failures++;
    if (reports < REPORT_LIMIT) begin
      $display("RESET-CROSSING   %0.3f ns: %s", $realtime, message);
    end
    reports++;
  endfunction

  function automatic void judge_words(string domain, logic [31:0] reference_word,
                                      logic [31:0] tested_word, int index);
    if ($isunknown(tested_word)) begin
      unknown_cycles++;
      note_failure($sformatf("%s word %0d unknown: %h (reference %h)", domain, index,
                             tested_word, reference_word));
    end else if (tested_word !== reference_word) begin
      changed_cycles++;
      note_failure($sformatf("%s word %0d changed: %h (reference %h)", domain, index,
                             tested_word, reference_word));
    end
  endfunction

  always @(negedge clk) begin
    if (judged == CORE_RESET) begin
      for (int index = 0; index < 18; index++) begin
        judge_words("register domain", register_value[REFERENCE][index], register_value[TESTED][index], index);
      end
    end else if (judged == REGISTER_RESET) begin
      for (int index = 0; index < 16; index++) begin
        judge_words("core", core_value[REFERENCE][index], core_value[TESTED][index], index);
      end
      for (int stage = 0; stage < NUM_STAGES; stage++) begin
        if (rsp_valid[REFERENCE][stage] === 1'b1) begin
          judge_words("core response data", rsp_data[REFERENCE][stage][31:0], rsp_data[TESTED][stage][31:0], stage);
          judge_words("core response data", rsp_data[REFERENCE][stage][63:32], rsp_data[TESTED][stage][63:32], stage);
          judge_words("core response data", rsp_data[REFERENCE][stage][95:64], rsp_data[TESTED][stage][95:64], stage);
          judge_words("core response data", 32'(rsp_data[REFERENCE][stage][111:96]), 32'(rsp_data[TESTED][stage][111:96]), stage);
        end
      end
    end
  end

  // ==========================================================================
  // Forcing the crossing flip-flops of the domain being reset
  // ==========================================================================
  // The core side's crossing registers are the views that the register domain
  // samples. The STATUS views (INIT_DONE, INVAL_BUSY, CORE_IN_RESET) and the
  // request are left alone, because STATUS must follow the core's reset and
  // the request is the blocking signal itself.
  task force_core_views(bit unknown);
    logic [7:0] hits;
    logic [7:0] misses;
    logic [3:0] corrected;
    logic [3:0] detected;
    logic       enable;
    logic [1:0] owner;
    logic [3:0] readers;

    hits      = units[TESTED].dut.u_config.view_hits;
    misses    = units[TESTED].dut.u_config.view_misses;
    corrected = units[TESTED].dut.u_config.view_corrected;
    detected  = units[TESTED].dut.u_config.view_detected;
    enable    = units[TESTED].dut.u_config.view_enable;
    owner     = units[TESTED].dut.u_config.view_owner;
    readers   = units[TESTED].dut.u_config.view_readers;

    if (unknown) begin
      force units[TESTED].dut.u_config.view_hits      = 'x;
      force units[TESTED].dut.u_config.view_misses    = 'x;
      force units[TESTED].dut.u_config.view_corrected = 'x;
      force units[TESTED].dut.u_config.view_detected  = 'x;
      force units[TESTED].dut.u_config.view_enable    = 'x;
      force units[TESTED].dut.u_config.view_owner     = 'x;
      force units[TESTED].dut.u_config.view_readers   = 'x;
    end else begin
      force units[TESTED].dut.u_config.view_hits      = ~hits;
      force units[TESTED].dut.u_config.view_misses    = ~misses;
      force units[TESTED].dut.u_config.view_corrected = ~corrected;
      force units[TESTED].dut.u_config.view_detected  = ~detected;
      force units[TESTED].dut.u_config.view_enable    = ~enable;
      force units[TESTED].dut.u_config.view_owner     = ~owner;
      force units[TESTED].dut.u_config.view_readers   = ~readers;
    end

    #(PERIOD);
    release units[TESTED].dut.u_config.view_hits;
    release units[TESTED].dut.u_config.view_misses;
    release units[TESTED].dut.u_config.view_corrected;
    release units[TESTED].dut.u_config.view_detected;
    release units[TESTED].dut.u_config.view_enable;
    release units[TESTED].dut.u_config.view_owner;
    release units[TESTED].dut.u_config.view_readers;
  endtask

  // The register side's crossing registers are CTRL and SHARE, the CONN_INVAL
  // and ECC_INJECT values and the four write strobes.
  task force_register_outputs(bit unknown);
    logic        enable;
    logic [1:0]  owner;
    logic [3:0]  readers;
    logic [19:0] inval_conn_id;
    logic [13:0] inject_mask;
    logic [1:0]  inject_stage;
    logic [3:0]  strobes;

    enable        = units[TESTED].dut.u_registers.ctrl_enable;
    owner         = units[TESTED].dut.u_registers.share_owner;
    readers       = units[TESTED].dut.u_registers.share_readers;
    inval_conn_id = units[TESTED].dut.u_registers.inval_conn_id;
    inject_mask   = units[TESTED].dut.u_registers.inject_mask;
    inject_stage  = units[TESTED].dut.u_registers.inject_stage;
    strobes       = {units[TESTED].dut.u_registers.ctrl_written, units[TESTED].dut.u_registers.share_written,
                     units[TESTED].dut.u_registers.inval_written, units[TESTED].dut.u_registers.inject_written};

    if (unknown) begin
      force units[TESTED].dut.u_registers.ctrl_enable    = 'x;
      force units[TESTED].dut.u_registers.share_owner    = 'x;
      force units[TESTED].dut.u_registers.share_readers  = 'x;
      force units[TESTED].dut.u_registers.inval_conn_id  = 'x;
      force units[TESTED].dut.u_registers.inject_mask    = 'x;
      force units[TESTED].dut.u_registers.inject_stage   = 'x;
      force units[TESTED].dut.u_registers.ctrl_written   = 'x;
      force units[TESTED].dut.u_registers.share_written  = 'x;
      force units[TESTED].dut.u_registers.inval_written  = 'x;
      force units[TESTED].dut.u_registers.inject_written = 'x;
    end else begin
      force units[TESTED].dut.u_registers.ctrl_enable    = ~enable;
      force units[TESTED].dut.u_registers.share_owner    = ~owner;
      force units[TESTED].dut.u_registers.share_readers  = ~readers;
      force units[TESTED].dut.u_registers.inval_conn_id  = ~inval_conn_id;
      force units[TESTED].dut.u_registers.inject_mask    = ~inject_mask;
      force units[TESTED].dut.u_registers.inject_stage   = ~inject_stage;
      force units[TESTED].dut.u_registers.ctrl_written   = ~strobes[3];
      force units[TESTED].dut.u_registers.share_written  = ~strobes[2];
      force units[TESTED].dut.u_registers.inval_written  = ~strobes[1];
      force units[TESTED].dut.u_registers.inject_written = ~strobes[0];
    end

    #(PERIOD);
    release units[TESTED].dut.u_registers.ctrl_enable;
    release units[TESTED].dut.u_registers.share_owner;
    release units[TESTED].dut.u_registers.share_readers;
    release units[TESTED].dut.u_registers.inval_conn_id;
    release units[TESTED].dut.u_registers.inject_mask;
    release units[TESTED].dut.u_registers.inject_stage;
    release units[TESTED].dut.u_registers.ctrl_written;
    release units[TESTED].dut.u_registers.share_written;
    release units[TESTED].dut.u_registers.inval_written;
    release units[TESTED].dut.u_registers.inject_written;
  endtask

  // ==========================================================================
  // Case steps
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Both tops from both resets, the DMA engines emptied with them
  task automatic start_both();
    traffic_on = 1'b0;
    cycles(8);
    for (int unit = 0; unit < 2; unit++) begin
      rst_n[unit] = 1'b0;
      s_axi_aresetn[unit] = 1'b0;
    end
    dma_reset = 1'b1;
    cycles(RESET_CYCLES);
    dma_reset = 1'b0;
    for (int unit = 0; unit < 2; unit++) begin
      rst_n[unit] = 1'b1;
      s_axi_aresetn[unit] = 1'b1;
    end
  endtask

  // STATUS is polled on both tops, so that their AXI ports stay alike
  task automatic wait_init_done(int unit, string when);
    logic [31:0] data [2];
    logic [1:0]  response [2];
    int          waited;
    waited = 0;
    data[unit] = '0;
    while (data[unit][0] !== 1'b1 && waited < INIT_LIMIT) begin
      cycles(20);
      waited += 20;
      axi_both(1'b0, REG_STATUS, '0, data, response);
    end
    if (data[unit][0] !== 1'b1) begin
      note_failure($sformatf("top %0d: INIT_DONE not set %s", unit, when));
    end
  endtask

  // SHARE, CONN_INVAL and ECC_INJECT set away from their reset values
  task automatic configure_both(int index);
    logic [1:0]  owner;
    logic [3:0]  readers;
    owner = 2'(index % 4);
    readers = (index % 2 == 0) ? (4'b1111 & ~(4'b0001 << owner)) : (4'b0001 << ((owner + 1) % 4));
    write_both(REG_CTRL, 32'd0);
    write_both(REG_SHARE, {24'd0, readers, 2'd0, owner});
    cycles(40);
    write_both(REG_CTRL, 32'd1);
    write_both(REG_ECC_INJECT, {14'd0, 2'((index + 1) % 4), 2'd0, 14'h0001});
    write_both(REG_CONN_INVAL, 32'h0F00 + 32'(index));
  endtask

  // Every mapped register read on both tops and compared, STATUS only for
  // known bits
  task automatic read_all_both();
    logic [7:0]  addresses [14];
    logic [31:0] data [2];
    logic [1:0]  response [2];
    addresses = '{REG_CTRL, REG_SHARE, REG_CONN_INVAL, REG_ECC_INJECT, 8'h20, 8'h24, 8'h28, 8'h2C,
                  8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44};
    foreach (addresses[index]) begin
      axi_both(1'b0, addresses[index], '0, data, response);
      if ($isunknown({data[1], response[1]})) begin
        unknown_cycles++;
        note_failure($sformatf("AXI read of %02h unknown: %h %b", addresses[index], data[1], response[1]));
      end else if (data[1] !== data[0] || response[1] !== response[0]) begin
        changed_cycles++;
        note_failure($sformatf("AXI read of %02h changed: %h %b (reference %h %b)", addresses[index],
                               data[1], response[1], data[0], response[0]));
      end
    end
    axi_both(1'b0, REG_STATUS, '0, data, response);
    if ($isunknown({data[1], response[1]})) begin
      unknown_cycles++;
      note_failure($sformatf("AXI read of STATUS unknown: %h %b", data[1], response[1]));
    end
  endtask

  // Every lookup answered on both tops and 16 cycles without a response, so
  // that the counters stand still
  task automatic wait_quiet();
    int waited;
    int idle;
    waited = 0;
    idle = 0;
    while (idle < 16 && waited < QUIET_LIMIT) begin
      cycles(1);
      waited++;
      if (units[REFERENCE].dut.u_config.outstanding_q == 0 && units[TESTED].dut.u_config.outstanding_q == 0
          && rsp_valid[REFERENCE] == 4'd0 && rsp_valid[TESTED] == 4'd0 && lk_valid == 4'd0) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (idle < 16) begin
      note_failure("the core did not become quiet after the traffic");
    end
  endtask

  // Assertion time: the offset from a rising clk_reg edge of the tested top
  task automatic wait_offset(realtime offset);
    @(posedge clk_reg[TESTED]);
    #(2 * PERIOD + offset);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  realtime offsets [10];
  int      case_count;
  int      failed_cases;

  task automatic run_case(int index, judged_t reset, realtime offset, bit unknown);
    bit    reset_released;
    string reset_name;
    string value_name;

    reset_name = (reset == CORE_RESET) ? "rst_n        " : "s_axi_aresetn";
    value_name = unknown ? "X         " : "complement";
    case_failures = 0;
    unknown_cycles = 0;
    changed_cycles = 0;
    reports = 0;

    start_both();
    wait_init_done(REFERENCE, "after both resets");
    wait_init_done(TESTED, "after both resets");
    configure_both(index);
    traffic_on = 1'b1;
    cycles(TRAFFIC_CYCLES);
    if (reset == CORE_RESET) begin
      traffic_on = 1'b0;
      wait_quiet();
    end
    setup_failures = case_failures;

    wait_offset(offset);
    judged = reset;
    reset_released = 1'b0;
    if (reset == CORE_RESET) begin
      rst_n[TESTED] = 1'b0;
      fork
        begin
          @(negedge core_reset_n[TESTED]);
          @(posedge clk);
          #(0.01);
          force_core_views(unknown);
        end
        begin
          cycles(RESET_CYCLES);
          rst_n[TESTED] = 1'b1;
        end
        begin
          while (!reset_released || rst_n[TESTED] !== 1'b1) begin
            read_all_both();
            reset_released = (rst_n[TESTED] === 1'b1);
          end
        end
      join
      wait_init_done(TESTED, "after the core reset");
      cycles(20);
      read_all_both();
      if ({units[TESTED].dut.u_config.cfg_enable, units[TESTED].dut.u_config.cfg_owner,
           units[TESTED].dut.u_config.cfg_readers} !==
          {units[REFERENCE].dut.u_config.cfg_enable, units[REFERENCE].dut.u_config.cfg_owner,
           units[REFERENCE].dut.u_config.cfg_readers}) begin
        note_failure("core copies of CTRL and SHARE not reloaded from the registers");
      end
      for (int index = 0; index < 16; index++) begin
        if ($isunknown(core_value[TESTED][index])) begin
          note_failure($sformatf("core word %0d unknown after the release: %h", index, core_value[TESTED][index]));
        end
      end
    end else begin
      s_axi_aresetn[TESTED] = 1'b0;
      fork
        begin
          @(negedge register_reset_n[TESTED]);
          #(0.01);
          force_register_outputs(unknown);
        end
        begin
          cycles(RESET_CYCLES);
          s_axi_aresetn[TESTED] = 1'b1;
        end
      join
      @(posedge register_reset_n[TESTED]);
      cycles(40);
      for (int index = 0; index < 18; index++) begin
        if ($isunknown(register_value[TESTED][index])) begin
          note_failure($sformatf("register domain word %0d unknown after the release: %h", index,
                                 register_value[TESTED][index]));
        end
      end
      traffic_on = 1'b0;
      cycles(DRAIN_CYCLES);
      fork
        begin
          logic [31:0] data [2];
          logic [1:0]  response [2];
          axi_both(1'b0, REG_CTRL, '0, data, response);
          if (data[1] !== data[0]) note_failure($sformatf("CTRL after release %h (core %h)", data[1], data[0]));
          axi_both(1'b0, REG_SHARE, '0, data, response);
          if (data[1] !== data[0]) note_failure($sformatf("SHARE after release %h (core %h)", data[1], data[0]));
          for (int word = 8; word <= 17; word++) begin
            axi_access(TESTED, 1'b0, 8'(word * 4), '0, data[1], response[1]);
            if ($isunknown({data[1], response[1]})) begin
              note_failure($sformatf("register %02h unknown after release: %h", word * 4, data[1]));
            end
          end
        end
      join
    end
    judged = NONE;

    case_count++;
    if (case_failures != 0) begin
      failed_cases++;
    end
    $display("RESET-CROSSING case %2d %s offset %6.3f ns forced %s unknown %0d changed %0d %s%s",
             index, reset_name, offset, value_name, unknown_cycles, changed_cycles,
             (case_failures == 0) ? "PASS" : "FAIL",
             (setup_failures != 0) ? " (setup)" : "");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    for (int unit = 0; unit < 2; unit++) begin
      rst_n[unit] = 1'b0;
      s_axi_aresetn[unit] = 1'b0;
      s_axi_awvalid[unit] = 1'b0;
      s_axi_wvalid[unit] = 1'b0;
      s_axi_bready[unit] = 1'b0;
      s_axi_arvalid[unit] = 1'b0;
      s_axi_rready[unit] = 1'b0;
      s_axi_awaddr[unit] = '0;
      s_axi_wdata[unit] = '0;
      s_axi_araddr[unit] = '0;
    end
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      presenting[stage] = 1'b0;
      lk_valid[stage] = 1'b0;
      lk_conn_id[stage] = '0;
      lk_opcode[stage] = '0;
      lk_wdata[stage] = '0;
    end
    traffic_on = 1'b0;
    dma_reset = 1'b0;
    case_count = 0;
    failed_cases = 0;

    // Offsets from a rising clk_reg edge: a clk cycle before it to three
    // quarters after, in quarter cycles, and 10 ps to either side of it
    offsets = '{-PERIOD, -0.75 * PERIOD, -0.5 * PERIOD, -0.25 * PERIOD, -0.01, 0.0, 0.01,
                0.25 * PERIOD, 0.5 * PERIOD, 0.75 * PERIOD};

    foreach (offsets[index]) begin
      run_case(case_count, CORE_RESET, offsets[index], 1'b1);
      run_case(case_count, REGISTER_RESET, offsets[index], 1'b1);
      run_case(case_count, CORE_RESET, offsets[index], 1'b0);
      run_case(case_count, REGISTER_RESET, offsets[index], 1'b0);
    end

    if (failed_cases != 0) begin
      $error("RESET-CROSSING FAIL: %0d of %0d cases failed", failed_cases, case_count);
    end else begin
      $display("RESET-CROSSING PASS: %0d cases, the running domain known and unchanged in each", case_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200000 * PERIOD);
    $error("RESET-CROSSING FAIL: watchdog after %0d cases", case_count);
    $finish;
  end

endmodule
