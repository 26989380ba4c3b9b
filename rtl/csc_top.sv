// ============================================================================
// csc_top.sv : connection state cache, top level
// ============================================================================

module csc_top
  import csc_pkg::*;
(
  // Clock, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // Stage 0
  input  logic         lk0_valid,
  output logic         lk0_ready,
  input  logic [19:0]  lk0_conn_id,
  input  logic [1:0]   lk0_opcode,
  input  logic [111:0] lk0_wdata,
  output logic         rsp0_valid,
  output logic [19:0]  rsp0_conn_id,
  output logic         rsp0_hit,
  output logic         rsp0_err,
  output logic [111:0] rsp0_data,

  // Stage 1
  input  logic         lk1_valid,
  output logic         lk1_ready,
  input  logic [19:0]  lk1_conn_id,
  input  logic [1:0]   lk1_opcode,
  input  logic [111:0] lk1_wdata,
  output logic         rsp1_valid,
  output logic [19:0]  rsp1_conn_id,
  output logic         rsp1_hit,
  output logic         rsp1_err,
  output logic [111:0] rsp1_data,

  // Stage 2
  input  logic         lk2_valid,
  output logic         lk2_ready,
  input  logic [19:0]  lk2_conn_id,
  input  logic [1:0]   lk2_opcode,
  input  logic [111:0] lk2_wdata,
  output logic         rsp2_valid,
  output logic [19:0]  rsp2_conn_id,
  output logic         rsp2_hit,
  output logic         rsp2_err,
  output logic [111:0] rsp2_data,

  // Stage 3
  input  logic         lk3_valid,
  output logic         lk3_ready,
  input  logic [19:0]  lk3_conn_id,
  input  logic [1:0]   lk3_opcode,
  input  logic [111:0] lk3_wdata,
  output logic         rsp3_valid,
  output logic [19:0]  rsp3_conn_id,
  output logic         rsp3_hit,
  output logic         rsp3_err,
  output logic [111:0] rsp3_data,

  // Fill link
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [6:0]   fill_tag,
  input  logic [19:0]  fill_conn_id,
  input  logic [511:0] fill_data,

  // Memory link
  output logic         mem_valid,
  input  logic         mem_ready,
  output logic         mem_op,
  output logic [6:0]   mem_tag,
  output logic [19:0]  mem_conn_id,
  output logic [3:0]   mem_mask,
  output logic [511:0] mem_data,

  // Control registers
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         csr_phase
);

  localparam int WRITEBACK_ENTRIES = STAGING_ENTRIES - TRACKER_ENTRIES;
  localparam int WRITEBACK_W       = $clog2(WRITEBACK_ENTRIES);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // Generated clock points: u_clock_divider/u_output_buffer/Y (clk divided by
  // two) and u_clock_mux/u_mux/Y (the root of every clk_reg sink).
  logic clk_divided;
  logic clk_reg;
  logic divider_phase;
  logic divider_running;
  logic core_request_n;
  logic core_reset_n;
  logic core_reset_n_next;
  logic core_clear_start;
  logic register_request_n;
  logic register_reset_n;
  logic both_reset;

  csc_top_reset u_reset (
    .clk                (clk),
    .clk_reg            (clk_reg),
    .rst_n              (rst_n),
    .s_axi_aresetn      (s_axi_aresetn),
    .test_mode          (test_mode),
    .divider_running    (divider_running),
    .core_request_n     (core_request_n),
    .core_reset_n       (core_reset_n),
    .core_reset_n_next  (core_reset_n_next),
    .core_clear_start   (core_clear_start),
    .register_request_n (register_request_n),
    .register_reset_n   (register_reset_n),
    .both_reset         (both_reset)
  );

  csc_clock_divider u_clock_divider (
    .clk         (clk),
    .rst_n       (register_request_n),
    .clk_divided (clk_divided),
    .phase       (divider_phase),
    .running     (divider_running)
  );

  csc_clock_mux u_clock_mux (
    .clk_function (clk_divided),
    .clk_test     (clk),
    .test_mode    (test_mode),
    .clk_out      (clk_reg)
  );

  assign csr_phase = divider_phase;

  // ==========================================================================
  // Port vectors
  // ==========================================================================
  logic [NUM_STAGES-1:0]        lk_valid;
  logic [NUM_STAGES-1:0]        lk_ready;
  logic [NUM_STAGES*CONN_W-1:0] lk_conn_id;
  logic [NUM_STAGES*2-1:0]      lk_opcode;
  logic [NUM_STAGES*CTX_W-1:0]  lk_wdata;
  logic [NUM_STAGES-1:0]        lookup_accepted;
  logic [NUM_STAGES-1:0]        rsp_valid;
  logic [NUM_STAGES*CONN_W-1:0] rsp_conn_id;
  logic [NUM_STAGES-1:0]        rsp_hit;
  logic [NUM_STAGES-1:0]        rsp_err;
  logic [NUM_STAGES*CTX_W-1:0]  rsp_data;
  logic                         core_open_next;
  logic                         lookup_open;

  // The lookup ports open after the core's reset and register reload, while
  // the cache is enabled
  assign lk_conn_id = {lk3_conn_id, lk2_conn_id, lk1_conn_id, lk0_conn_id};
  assign lk_opcode  = {lk3_opcode, lk2_opcode, lk1_opcode, lk0_opcode};
  assign lk_wdata   = {lk3_wdata, lk2_wdata, lk1_wdata, lk0_wdata};

  csc_top_lookup u_lookup0 (
    .clk        (clk),
    .open_next  (lookup_open),
    .pin_valid  (lk0_valid),
    .pin_ready  (lk0_ready),
    .bank_valid (lk_valid[0]),
    .bank_ready (lk_ready[0]),
    .accepted   (lookup_accepted[0])
  );

  csc_top_lookup u_lookup1 (
    .clk        (clk),
    .open_next  (lookup_open),
    .pin_valid  (lk1_valid),
    .pin_ready  (lk1_ready),
    .bank_valid (lk_valid[1]),
    .bank_ready (lk_ready[1]),
    .accepted   (lookup_accepted[1])
  );

  csc_top_lookup u_lookup2 (
    .clk        (clk),
    .open_next  (lookup_open),
    .pin_valid  (lk2_valid),
    .pin_ready  (lk2_ready),
    .bank_valid (lk_valid[2]),
    .bank_ready (lk_ready[2]),
    .accepted   (lookup_accepted[2])
  );

  csc_top_lookup u_lookup3 (
    .clk        (clk),
    .open_next  (lookup_open),
    .pin_valid  (lk3_valid),
    .pin_ready  (lk3_ready),
    .bank_valid (lk_valid[3]),
    .bank_ready (lk_ready[3]),
    .accepted   (lookup_accepted[3])
  );

  assign rsp0_valid   = rsp_valid[0];
  assign rsp0_conn_id = rsp_conn_id[CONN_W*0 +: CONN_W];
  assign rsp0_hit     = rsp_hit[0];
  assign rsp0_err     = rsp_err[0];
  assign rsp0_data    = rsp_data[CTX_W*0 +: CTX_W];
  assign rsp1_valid   = rsp_valid[1];
  assign rsp1_conn_id = rsp_conn_id[CONN_W*1 +: CONN_W];
  assign rsp1_hit     = rsp_hit[1];
  assign rsp1_err     = rsp_err[1];
  assign rsp1_data    = rsp_data[CTX_W*1 +: CTX_W];
  assign rsp2_valid   = rsp_valid[2];
  assign rsp2_conn_id = rsp_conn_id[CONN_W*2 +: CONN_W];
  assign rsp2_hit     = rsp_hit[2];
  assign rsp2_err     = rsp_err[2];
  assign rsp2_data    = rsp_data[CTX_W*2 +: CTX_W];
  assign rsp3_valid   = rsp_valid[3];
  assign rsp3_conn_id = rsp_conn_id[CONN_W*3 +: CONN_W];
  assign rsp3_hit     = rsp_hit[3];
  assign rsp3_err     = rsp_err[3];
  assign rsp3_data    = rsp_data[CTX_W*3 +: CTX_W];

  // ==========================================================================
  // Partition wires
  // ==========================================================================
  // Bank outputs
  logic [NUM_STAGES-1:0]          bank_inval_pending;
  logic [NUM_STAGES-1:0]          bank_init_done;
  logic [2*NUM_STAGES-1:0]        bank_ecc_corrected;
  logic [2*NUM_STAGES-1:0]        bank_ecc_detected;
  logic [NUM_STAGES-1:0]          bank_rsp_valid;
  logic [NUM_STAGES*CONN_W-1:0]   bank_rsp_conn_id;
  logic [NUM_STAGES-1:0]          bank_rsp_hit;
  logic [NUM_STAGES-1:0]          bank_rsp_err;
  logic [NUM_STAGES*CTX_W-1:0]    bank_rsp_data;
  logic [NUM_STAGES-1:0]          dreq_valid;
  logic [NUM_STAGES-1:0]          dreq_ready;
  logic [NUM_STAGES*3-1:0]        dreq_type;
  logic [NUM_STAGES*CONN_W-1:0]   dreq_conn_id;
  logic [NUM_STAGES*WAY_W-1:0]    dreq_way;
  logic [NUM_STAGES-1:0]          dreq_victim_valid;
  logic [NUM_STAGES*TAG_W-1:0]    dreq_victim_tag;
  logic [NUM_STAGES-1:0]          dreq_dirty;
  logic [NUM_STAGES-1:0]          dreq_held;
  logic [NUM_STAGES*WORD_W-1:0]   dreq_word;
  logic [NUM_STAGES-1:0]          bank_dupd_valid;
  logic [NUM_STAGES-1:0]          bank_dupd_ready;
  logic [NUM_STAGES*CONN_W-1:0]   bank_dupd_conn_id;
  logic [NUM_STAGES*WORD_W-1:0]   bank_dupd_word;
  logic [NUM_STAGES-1:0]          dch_ready;
  logic [NUM_STAGES-1:0]          wb_valid;
  logic [NUM_STAGES-1:0]          wb_ready;
  logic [NUM_STAGES*CONN_W-1:0]   wb_conn_id;
  logic [NUM_STAGES*CTX_W-1:0]    wb_data;

  // Hop register to the banks
  logic [NUM_STAGES-1:0]          bank_dch_valid;
  logic [NUM_STAGES*2-1:0]        bank_dch_type;
  logic [NUM_STAGES*CONN_W-1:0]   bank_dch_conn_id;
  logic [NUM_STAGES*WAY_W-1:0]    bank_dch_way;
  logic [NUM_STAGES*CTX_W-1:0]    bank_dch_data;

  // Directory outputs
  logic                           dir_inval_busy;
  logic                           dir_init_done;
  logic                           dir_dupd_ready;
  logic [NUM_STAGES-1:0]          dir_dch_valid;
  logic [NUM_STAGES*2-1:0]        dir_dch_type;
  logic [NUM_STAGES*CONN_W-1:0]   dir_dch_conn_id;
  logic [NUM_STAGES*WAY_W-1:0]    dir_dch_way;
  logic [NUM_STAGES*WORD_W-1:0]   dir_dch_word;
  logic [NUM_STAGES-1:0]          dir_dch_owner_word;
  logic                           stg_rd_valid;
  logic [TRACKER_W-1:0]           stg_rd_index;
  logic                           mreq_valid;
  logic [TRACKER_W-1:0]           mreq_index;
  logic [CONN_W-1:0]              mreq_conn_id;
  logic                           fbeat_valid;
  logic [TRACKER_W-1:0]           fbeat_index;
  logic [TRACKER_ENTRIES-1:0]     stg_busy;

  // Core copies of the registers
  logic                           cfg_enable;
  logic [1:0]                     cfg_owner;
  logic [3:0]                     cfg_readers;
  logic [NUM_STAGES-1:0]          owner_select;
  logic [NUM_STAGES-1:0]          cfg_inject_valid;
  logic [13:0]                    cfg_inject_mask;
  logic                           cfg_inval_valid;
  logic                           cfg_inval_start;
  logic [CONN_W-1:0]              cfg_inval_conn_id;

  // ==========================================================================
  // Stage banks
  // ==========================================================================
  csc_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*0+3:2*0+2]),
    .scan_out          (scan_out[2*0+3:2*0+2]),
    .cfg_stage         (2'd0),
    .cfg_enable        (cfg_enable),
    .cfg_owner         (cfg_owner),
    .cfg_readers       (cfg_readers),
    .cfg_inject_valid  (cfg_inject_valid[0]),
    .cfg_inject_mask   (cfg_inject_mask),
    .cfg_inval_start   (cfg_inval_start),
    .cfg_inval_conn_id (cfg_inval_conn_id),
    .cfg_inval_pending (bank_inval_pending[0]),
    .cfg_init_done     (bank_init_done[0]),
    .cfg_ecc_corrected (bank_ecc_corrected[1:0]),
    .cfg_ecc_detected  (bank_ecc_detected[1:0]),
    .lk_valid          (lk_valid[0]),
    .lk_ready          (lk_ready[0]),
    .lk_conn_id        (lk_conn_id[CONN_W*0 +: CONN_W]),
    .lk_opcode         (lk_opcode[2*0 +: 2]),
    .lk_wdata          (lk_wdata[CTX_W*0 +: CTX_W]),
    .rsp_valid         (bank_rsp_valid[0]),
    .rsp_conn_id       (bank_rsp_conn_id[CONN_W*0 +: CONN_W]),
    .rsp_hit           (bank_rsp_hit[0]),
    .rsp_err           (bank_rsp_err[0]),
    .rsp_data          (bank_rsp_data[CTX_W*0 +: CTX_W]),
    .dreq_valid        (dreq_valid[0]),
    .dreq_ready        (dreq_ready[0]),
    .dreq_type         (dreq_type[3*0 +: 3]),
    .dreq_conn_id      (dreq_conn_id[CONN_W*0 +: CONN_W]),
    .dreq_way          (dreq_way[WAY_W*0 +: WAY_W]),
    .dreq_victim_valid (dreq_victim_valid[0]),
    .dreq_victim_tag   (dreq_victim_tag[TAG_W*0 +: TAG_W]),
    .dreq_dirty        (dreq_dirty[0]),
    .dreq_held         (dreq_held[0]),
    .dreq_word         (dreq_word[WORD_W*0 +: WORD_W]),
    .dupd_valid        (bank_dupd_valid[0]),
    .dupd_ready        (bank_dupd_ready[0]),
    .dupd_conn_id      (bank_dupd_conn_id[CONN_W*0 +: CONN_W]),
    .dupd_word         (bank_dupd_word[WORD_W*0 +: WORD_W]),
    .dch_valid         (bank_dch_valid[0]),
    .dch_ready         (dch_ready[0]),
    .dch_type          (bank_dch_type[2*0 +: 2]),
    .dch_conn_id       (bank_dch_conn_id[CONN_W*0 +: CONN_W]),
    .dch_way           (bank_dch_way[WAY_W*0 +: WAY_W]),
    .dch_data          (bank_dch_data[CTX_W*0 +: CTX_W]),
    .wb_valid          (wb_valid[0]),
    .wb_ready          (wb_ready[0]),
    .wb_conn_id        (wb_conn_id[CONN_W*0 +: CONN_W]),
    .wb_data           (wb_data[CTX_W*0 +: CTX_W])
  );

  csc_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*1+3:2*1+2]),
    .scan_out          (scan_out[2*1+3:2*1+2]),
    .cfg_stage         (2'd1),
    .cfg_enable        (cfg_enable),
    .cfg_owner         (cfg_owner),
    .cfg_readers       (cfg_readers),
    .cfg_inject_valid  (cfg_inject_valid[1]),
    .cfg_inject_mask   (cfg_inject_mask),
    .cfg_inval_start   (cfg_inval_start),
    .cfg_inval_conn_id (cfg_inval_conn_id),
    .cfg_inval_pending (bank_inval_pending[1]),
    .cfg_init_done     (bank_init_done[1]),
    .cfg_ecc_corrected (bank_ecc_corrected[3:2]),
    .cfg_ecc_detected  (bank_ecc_detected[3:2]),
    .lk_valid          (lk_valid[1]),
    .lk_ready          (lk_ready[1]),
    .lk_conn_id        (lk_conn_id[CONN_W*1 +: CONN_W]),
    .lk_opcode         (lk_opcode[2*1 +: 2]),
    .lk_wdata          (lk_wdata[CTX_W*1 +: CTX_W]),
    .rsp_valid         (bank_rsp_valid[1]),
    .rsp_conn_id       (bank_rsp_conn_id[CONN_W*1 +: CONN_W]),
    .rsp_hit           (bank_rsp_hit[1]),
    .rsp_err           (bank_rsp_err[1]),
    .rsp_data          (bank_rsp_data[CTX_W*1 +: CTX_W]),
    .dreq_valid        (dreq_valid[1]),
    .dreq_ready        (dreq_ready[1]),
    .dreq_type         (dreq_type[3*1 +: 3]),
    .dreq_conn_id      (dreq_conn_id[CONN_W*1 +: CONN_W]),
    .dreq_way          (dreq_way[WAY_W*1 +: WAY_W]),
    .dreq_victim_valid (dreq_victim_valid[1]),
    .dreq_victim_tag   (dreq_victim_tag[TAG_W*1 +: TAG_W]),
    .dreq_dirty        (dreq_dirty[1]),
    .dreq_held         (dreq_held[1]),
    .dreq_word         (dreq_word[WORD_W*1 +: WORD_W]),
    .dupd_valid        (bank_dupd_valid[1]),
    .dupd_ready        (bank_dupd_ready[1]),
    .dupd_conn_id      (bank_dupd_conn_id[CONN_W*1 +: CONN_W]),
    .dupd_word         (bank_dupd_word[WORD_W*1 +: WORD_W]),
    .dch_valid         (bank_dch_valid[1]),
    .dch_ready         (dch_ready[1]),
    .dch_type          (bank_dch_type[2*1 +: 2]),
    .dch_conn_id       (bank_dch_conn_id[CONN_W*1 +: CONN_W]),
    .dch_way           (bank_dch_way[WAY_W*1 +: WAY_W]),
    .dch_data          (bank_dch_data[CTX_W*1 +: CTX_W]),
    .wb_valid          (wb_valid[1]),
    .wb_ready          (wb_ready[1]),
    .wb_conn_id        (wb_conn_id[CONN_W*1 +: CONN_W]),
    .wb_data           (wb_data[CTX_W*1 +: CTX_W])
  );

  csc_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*2+3:2*2+2]),
    .scan_out          (scan_out[2*2+3:2*2+2]),
    .cfg_stage         (2'd2),
    .cfg_enable        (cfg_enable),
    .cfg_owner         (cfg_owner),
    .cfg_readers       (cfg_readers),
    .cfg_inject_valid  (cfg_inject_valid[2]),
    .cfg_inject_mask   (cfg_inject_mask),
    .cfg_inval_start   (cfg_inval_start),
    .cfg_inval_conn_id (cfg_inval_conn_id),
    .cfg_inval_pending (bank_inval_pending[2]),
    .cfg_init_done     (bank_init_done[2]),
    .cfg_ecc_corrected (bank_ecc_corrected[5:4]),
    .cfg_ecc_detected  (bank_ecc_detected[5:4]),
    .lk_valid          (lk_valid[2]),
    .lk_ready          (lk_ready[2]),
    .lk_conn_id        (lk_conn_id[CONN_W*2 +: CONN_W]),
    .lk_opcode         (lk_opcode[2*2 +: 2]),
    .lk_wdata          (lk_wdata[CTX_W*2 +: CTX_W]),
    .rsp_valid         (bank_rsp_valid[2]),
    .rsp_conn_id       (bank_rsp_conn_id[CONN_W*2 +: CONN_W]),
    .rsp_hit           (bank_rsp_hit[2]),
    .rsp_err           (bank_rsp_err[2]),
    .rsp_data          (bank_rsp_data[CTX_W*2 +: CTX_W]),
    .dreq_valid        (dreq_valid[2]),
    .dreq_ready        (dreq_ready[2]),
    .dreq_type         (dreq_type[3*2 +: 3]),
    .dreq_conn_id      (dreq_conn_id[CONN_W*2 +: CONN_W]),
    .dreq_way          (dreq_way[WAY_W*2 +: WAY_W]),
    .dreq_victim_valid (dreq_victim_valid[2]),
    .dreq_victim_tag   (dreq_victim_tag[TAG_W*2 +: TAG_W]),
    .dreq_dirty        (dreq_dirty[2]),
    .dreq_held         (dreq_held[2]),
    .dreq_word         (dreq_word[WORD_W*2 +: WORD_W]),
    .dupd_valid        (bank_dupd_valid[2]),
    .dupd_ready        (bank_dupd_ready[2]),
    .dupd_conn_id      (bank_dupd_conn_id[CONN_W*2 +: CONN_W]),
    .dupd_word         (bank_dupd_word[WORD_W*2 +: WORD_W]),
    .dch_valid         (bank_dch_valid[2]),
    .dch_ready         (dch_ready[2]),
    .dch_type          (bank_dch_type[2*2 +: 2]),
    .dch_conn_id       (bank_dch_conn_id[CONN_W*2 +: CONN_W]),
    .dch_way           (bank_dch_way[WAY_W*2 +: WAY_W]),
    .dch_data          (bank_dch_data[CTX_W*2 +: CTX_W]),
    .wb_valid          (wb_valid[2]),
    .wb_ready          (wb_ready[2]),
    .wb_conn_id        (wb_conn_id[CONN_W*2 +: CONN_W]),
    .wb_data           (wb_data[CTX_W*2 +: CTX_W])
  );

  csc_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*3+3:2*3+2]),
    .scan_out          (scan_out[2*3+3:2*3+2]),
    .cfg_stage         (2'd3),
    .cfg_enable        (cfg_enable),
    .cfg_owner         (cfg_owner),
    .cfg_readers       (cfg_readers),
    .cfg_inject_valid  (cfg_inject_valid[3]),
    .cfg_inject_mask   (cfg_inject_mask),
    .cfg_inval_start   (cfg_inval_start),
    .cfg_inval_conn_id (cfg_inval_conn_id),
    .cfg_inval_pending (bank_inval_pending[3]),
    .cfg_init_done     (bank_init_done[3]),
    .cfg_ecc_corrected (bank_ecc_corrected[7:6]),
    .cfg_ecc_detected  (bank_ecc_detected[7:6]),
    .lk_valid          (lk_valid[3]),
    .lk_ready          (lk_ready[3]),
    .lk_conn_id        (lk_conn_id[CONN_W*3 +: CONN_W]),
    .lk_opcode         (lk_opcode[2*3 +: 2]),
    .lk_wdata          (lk_wdata[CTX_W*3 +: CTX_W]),
    .rsp_valid         (bank_rsp_valid[3]),
    .rsp_conn_id       (bank_rsp_conn_id[CONN_W*3 +: CONN_W]),
    .rsp_hit           (bank_rsp_hit[3]),
    .rsp_err           (bank_rsp_err[3]),
    .rsp_data          (bank_rsp_data[CTX_W*3 +: CTX_W]),
    .dreq_valid        (dreq_valid[3]),
    .dreq_ready        (dreq_ready[3]),
    .dreq_type         (dreq_type[3*3 +: 3]),
    .dreq_conn_id      (dreq_conn_id[CONN_W*3 +: CONN_W]),
    .dreq_way          (dreq_way[WAY_W*3 +: WAY_W]),
    .dreq_victim_valid (dreq_victim_valid[3]),
    .dreq_victim_tag   (dreq_victim_tag[TAG_W*3 +: TAG_W]),
    .dreq_dirty        (dreq_dirty[3]),
    .dreq_held         (dreq_held[3]),
    .dreq_word         (dreq_word[WORD_W*3 +: WORD_W]),
    .dupd_valid        (bank_dupd_valid[3]),
    .dupd_ready        (bank_dupd_ready[3]),
    .dupd_conn_id      (bank_dupd_conn_id[CONN_W*3 +: CONN_W]),
    .dupd_word         (bank_dupd_word[WORD_W*3 +: WORD_W]),
    .dch_valid         (bank_dch_valid[3]),
    .dch_ready         (dch_ready[3]),
    .dch_type          (bank_dch_type[2*3 +: 2]),
    .dch_conn_id       (bank_dch_conn_id[CONN_W*3 +: CONN_W]),
    .dch_way           (bank_dch_way[WAY_W*3 +: WAY_W]),
    .dch_data          (bank_dch_data[CTX_W*3 +: CTX_W]),
    .wb_valid          (wb_valid[3]),
    .wb_ready          (wb_ready[3]),
    .wb_conn_id        (wb_conn_id[CONN_W*3 +: CONN_W]),
    .wb_data           (wb_data[CTX_W*3 +: CTX_W])
  );

  // ==========================================================================
  // Owner updates
  // ==========================================================================
  // dupd comes from the bank that SHARE.OWNER names. The other banks never hold
  // back their lookups for the directory, so they see dupd_ready high.
  logic              dupd_valid;
  logic [CONN_W-1:0] dupd_conn_id;
  logic [WORD_W-1:0] dupd_word;

  always_comb begin
    dupd_valid   = 1'b0;
    dupd_conn_id = '0;
    dupd_word    = '0;
    for (int s = 0; s < NUM_STAGES; s++) begin
      dupd_valid   = dupd_valid | (bank_dupd_valid[s] & owner_select[s]);
      dupd_conn_id = dupd_conn_id | (bank_dupd_conn_id[CONN_W*s +: CONN_W] & {CONN_W{owner_select[s]}});
      dupd_word    = dupd_word | (bank_dupd_word[WORD_W*s +: WORD_W] & {WORD_W{owner_select[s]}});
    end
  end

  assign bank_dupd_ready = {NUM_STAGES{dir_dupd_ready}} | ~owner_select;

  // ==========================================================================
  // Directory
  // ==========================================================================
  csc_dir u_dir (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10]),
    .cfg_owner         (cfg_owner),
    .cfg_readers       (cfg_readers),
    .cfg_inval_valid   (cfg_inval_valid),
    .cfg_inval_conn_id (cfg_inval_conn_id),
    .cfg_inval_busy    (dir_inval_busy),
    .cfg_init_done     (dir_init_done),
    .dreq_valid        (dreq_valid),
    .dreq_ready        (dreq_ready),
    .dreq_type         (dreq_type),
    .dreq_conn_id      (dreq_conn_id),
    .dreq_way          (dreq_way),
    .dreq_victim_valid (dreq_victim_valid),
    .dreq_victim_tag   (dreq_victim_tag),
    .dreq_dirty        (dreq_dirty),
    .dreq_held         (dreq_held),
    .dreq_word         (dreq_word),
    .dupd_valid        (dupd_valid),
    .dupd_ready        (dir_dupd_ready),
    .dupd_conn_id      (dupd_conn_id),
    .dupd_word         (dupd_word),
    .dch_valid         (dir_dch_valid),
    .dch_ready         (dch_ready),
    .dch_type          (dir_dch_type),
    .dch_conn_id       (dir_dch_conn_id),
    .dch_way           (dir_dch_way),
    .dch_word          (dir_dch_word),
    .dch_owner_word    (dir_dch_owner_word),
    .stg_rd_valid      (stg_rd_valid),
    .stg_rd_index      (stg_rd_index),
    .mreq_valid        (mreq_valid),
    .mreq_index        (mreq_index),
    .mreq_conn_id      (mreq_conn_id),
    .fbeat_valid       (fbeat_valid),
    .fbeat_index       (fbeat_index),
    .stg_busy          (stg_busy)
  );

  // ==========================================================================
  // Staging buffer
  // ==========================================================================
  logic                   staging_ce;
  logic                   staging_we;
  logic [STAGING_W-1:0]   staging_addr;
  logic [BEAT_W-1:0]      staging_wdata;
  logic [BEAT_W-1:0]      staging_rdata;

  logic                   fill_write_present;
  logic                   fill_write_request;
  logic [TRACKER_W-1:0]   fill_write_index;
  logic [BEAT_W-1:0]      fill_write_data;
  logic                   fill_write_done;
  logic                   writeback_write_request;
  logic [WRITEBACK_W-1:0] writeback_write_index;
  logic [BEAT_W-1:0]      writeback_write_beat;
  logic                   writeback_write_done;
  logic                   link_read_request;
  logic [WRITEBACK_W-1:0] link_read_index;
  logic                   link_read_done;

  csc_top_staging_port u_staging_port (
    .dir_read_valid    (stg_rd_valid),
    .dir_read_index    (stg_rd_index),
    .fill_present      (fill_write_present),
    .fill_request      (fill_write_request),
    .fill_index        (fill_write_index),
    .fill_data         (fill_write_data),
    .fill_done         (fill_write_done),
    .writeback_request (writeback_write_request),
    .writeback_index   (writeback_write_index),
    .writeback_beat    (writeback_write_beat),
    .writeback_done    (writeback_write_done),
    .link_request      (link_read_request),
    .link_index        (link_read_index),
    .link_done         (link_read_done),
    .sram_ce           (staging_ce),
    .sram_we           (staging_we),
    .sram_addr         (staging_addr),
    .sram_wdata        (staging_wdata)
  );

  csc_sram_64x256 u_staging_low (
    .clk   (clk),
    .ce    (staging_ce),
    .we    (staging_we),
    .addr  (staging_addr),
    .wdata (staging_wdata[255:0]),
    .rdata (staging_rdata[255:0])
  );

  csc_sram_64x256 u_staging_high (
    .clk   (clk),
    .ce    (staging_ce),
    .we    (staging_we),
    .addr  (staging_addr),
    .wdata (staging_wdata[511:256]),
    .rdata (staging_rdata[511:256])
  );

  // ==========================================================================
  // Directory-to-bank hop
  // ==========================================================================
  csc_top_hop u_hop (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .dir_valid      (dir_dch_valid),
    .dir_type       (dir_dch_type),
    .dir_conn_id    (dir_dch_conn_id),
    .dir_way        (dir_dch_way),
    .dir_word       (dir_dch_word),
    .dir_owner_word (dir_dch_owner_word),
    .staging_rdata  (staging_rdata),
    .owner_select   (owner_select),
    .bank_valid     (bank_dch_valid),
    .bank_type      (bank_dch_type),
    .bank_conn_id   (bank_dch_conn_id),
    .bank_way       (bank_dch_way),
    .bank_data      (bank_dch_data)
  );

  // ==========================================================================
  // Fill link
  // ==========================================================================
  logic                 epoch;
  logic                 sent_valid;
  logic [TRACKER_W-1:0] sent_index;

  csc_top_fill u_fill (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .both_reset      (both_reset),
    .clear_start     (core_clear_start),
    .open_next       (core_open_next),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_tag        (fill_tag),
    .fill_data       (fill_data),
    .staging_present (fill_write_present),
    .staging_request (fill_write_request),
    .staging_index   (fill_write_index),
    .staging_data    (fill_write_data),
    .staging_done    (fill_write_done),
    .staging_busy    (stg_rd_valid),
    .sent_valid      (sent_valid),
    .sent_index      (sent_index),
    .fbeat_valid     (fbeat_valid),
    .fbeat_index     (fbeat_index),
    .stg_busy        (stg_busy),
    .epoch           (epoch)
  );

  // The connection ID of a beat is returned for the DMA engine's own checks
  logic unused_fill_conn_id;

  assign unused_fill_conn_id = ^fill_conn_id;

  // ==========================================================================
  // Write-backs
  // ==========================================================================
  logic [NUM_STAGES-1:0]           reserve;
  logic [NUM_STAGES*STAGING_W-1:0] reserve_position;
  logic                            push_valid;
  logic [STAGING_W-1:0]            push_position;
  logic [WRITEBACK_W-1:0]          push_index;
  logic [1:0]                      push_slot;
  logic [CONN_W-1:0]               push_conn_id;
  logic [WRITEBACK_ENTRIES-1:0]    entry_written;
  logic                            release_valid;
  logic [WRITEBACK_W-1:0]          release_index;

  csc_top_writeback u_writeback (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_conn_id       (wb_conn_id),
    .wb_data          (wb_data),
    .staging_request  (writeback_write_request),
    .staging_index    (writeback_write_index),
    .staging_beat     (writeback_write_beat),
    .staging_done     (writeback_write_done),
    .reserve          (reserve),
    .reserve_position (reserve_position),
    .push_valid       (push_valid),
    .push_position    (push_position),
    .push_index       (push_index),
    .push_slot        (push_slot),
    .push_conn_id     (push_conn_id),
    .entry_written    (entry_written),
    .release_valid    (release_valid),
    .release_index    (release_index)
  );

  // ==========================================================================
  // East FIFO and memory link
  // ==========================================================================
  csc_top_east u_east (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .epoch            (epoch),
    .mreq_valid       (mreq_valid),
    .mreq_index       (mreq_index),
    .mreq_conn_id     (mreq_conn_id),
    .reserve          (reserve),
    .reserve_position (reserve_position),
    .push_valid       (push_valid),
    .push_position    (push_position),
    .push_index       (push_index),
    .push_slot        (push_slot),
    .push_conn_id     (push_conn_id),
    .entry_written    (entry_written),
    .release_valid    (release_valid),
    .release_index    (release_index),
    .staging_request  (link_read_request),
    .staging_index    (link_read_index),
    .staging_done     (link_read_done),
    .staging_rdata    (staging_rdata),
    .sent_valid       (sent_valid),
    .sent_index       (sent_index),
    .mem_valid        (mem_valid),
    .mem_ready        (mem_ready),
    .mem_op           (mem_op),
    .mem_tag          (mem_tag),
    .mem_conn_id      (mem_conn_id),
    .mem_mask         (mem_mask),
    .mem_data         (mem_data)
  );

  // ==========================================================================
  // Responses
  // ==========================================================================
  csc_top_response u_response (
    .clk          (clk),
    .reset_n_next (core_reset_n_next),
    .bank_valid   (bank_rsp_valid),
    .bank_conn_id (bank_rsp_conn_id),
    .bank_hit     (bank_rsp_hit),
    .bank_err     (bank_rsp_err),
    .bank_data    (bank_rsp_data),
    .rsp_valid    (rsp_valid),
    .rsp_conn_id  (rsp_conn_id),
    .rsp_hit      (rsp_hit),
    .rsp_err      (rsp_err),
    .rsp_data     (rsp_data)
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================
  logic        ctrl_enable;
  logic [1:0]  share_owner;
  logic [3:0]  share_readers;
  logic [19:0] inval_conn_id;
  logic [13:0] inject_mask;
  logic [1:0]  inject_stage;
  logic        ctrl_written;
  logic        share_written;
  logic        inval_written;
  logic        inject_written;
  logic        view_core_request_n;
  logic        view_enable;
  logic [1:0]  view_owner;
  logic [3:0]  view_readers;
  logic        view_init_done;
  logic        view_inval_busy;
  logic        view_core_in_reset;
  logic [7:0]  view_hits;
  logic [7:0]  view_misses;
  logic [4:0]  view_corrected;
  logic [4:0]  view_detected;

  csc_top_registers u_registers (
    .clk_reg              (clk_reg),
    .reset_n              (register_reset_n),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .copy_enable          (view_enable),
    .copy_owner           (view_owner),
    .copy_readers         (view_readers),
    .core_request_n       (view_core_request_n),
    .status_init_done     (view_init_done),
    .status_inval_busy    (view_inval_busy),
    .status_core_in_reset (view_core_in_reset),
    .hit_events           (view_hits),
    .miss_events          (view_misses),
    .corrected_events     (view_corrected),
    .detected_events      (view_detected),
    .ctrl_enable          (ctrl_enable),
    .share_owner          (share_owner),
    .share_readers        (share_readers),
    .inval_conn_id        (inval_conn_id),
    .inject_mask          (inject_mask),
    .inject_stage         (inject_stage),
    .ctrl_written         (ctrl_written),
    .share_written        (share_written),
    .inval_written        (inval_written),
    .inject_written       (inject_written)
  );

  csc_top_config u_config (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .core_request_n      (core_request_n),
    .register_request_n  (register_request_n),
    .register_reset_n    (register_reset_n),
    .phase               (divider_phase),
    .ctrl_enable         (ctrl_enable),
    .share_owner         (share_owner),
    .share_readers       (share_readers),
    .inval_conn_id       (inval_conn_id),
    .inject_mask         (inject_mask),
    .inject_stage        (inject_stage),
    .ctrl_written        (ctrl_written),
    .share_written       (share_written),
    .inval_written       (inval_written),
    .inject_written      (inject_written),
    .bank_init_done      (bank_init_done),
    .bank_inval_pending  (bank_inval_pending),
    .dir_init_done       (dir_init_done),
    .dir_inval_busy      (dir_inval_busy),
    .bank_ecc_corrected  (bank_ecc_corrected),
    .bank_ecc_detected   (bank_ecc_detected),
    .lookup_accepted     (lookup_accepted),
    .response_valid      (bank_rsp_valid),
    .response_hit        (bank_rsp_hit),
    .cfg_enable          (cfg_enable),
    .cfg_owner           (cfg_owner),
    .cfg_readers         (cfg_readers),
    .owner_select        (owner_select),
    .cfg_inject_valid    (cfg_inject_valid),
    .cfg_inject_mask     (cfg_inject_mask),
    .cfg_inval_valid     (cfg_inval_valid),
    .cfg_inval_start     (cfg_inval_start),
    .cfg_inval_conn_id   (cfg_inval_conn_id),
    .core_open_next      (core_open_next),
    .lookup_open         (lookup_open),
    .view_core_request_n (view_core_request_n),
    .view_enable         (view_enable),
    .view_owner          (view_owner),
    .view_readers        (view_readers),
    .view_init_done      (view_init_done),
    .view_inval_busy     (view_inval_busy),
    .view_core_in_reset  (view_core_in_reset),
    .view_hits           (view_hits),
    .view_misses         (view_misses),
    .view_corrected      (view_corrected),
    .view_detected       (view_detected)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched after placement
  assign scan_out[1:0] = 2'b00;

  logic unused_scan;

  assign unused_scan = ^scan_in[1:0];

endmodule
