// ============================================================================
// csc_dir.sv : inclusive directory partition
// ============================================================================

module csc_dir
  import csc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out,

  // Settings
  input  logic [1:0]                    cfg_owner,
  input  logic [3:0]                    cfg_readers,
  input  logic                          cfg_inval_valid,
  input  logic [CONN_W-1:0]             cfg_inval_conn_id,
  output logic                          cfg_inval_busy,
  output logic                          cfg_init_done,

  // Bank requests
  input  logic [NUM_STAGES-1:0]         dreq_valid,
  output logic [NUM_STAGES-1:0]         dreq_ready,
  input  logic [3*NUM_STAGES-1:0]       dreq_type,
  input  logic [CONN_W*NUM_STAGES-1:0]  dreq_conn_id,
  input  logic [WAY_W*NUM_STAGES-1:0]   dreq_way,
  input  logic [NUM_STAGES-1:0]         dreq_victim_valid,
  input  logic [TAG_W*NUM_STAGES-1:0]   dreq_victim_tag,
  input  logic [NUM_STAGES-1:0]         dreq_dirty,
  input  logic [NUM_STAGES-1:0]         dreq_held,
  input  logic [WORD_W*NUM_STAGES-1:0]  dreq_word,

  // Owner updates
  input  logic                          dupd_valid,
  output logic                          dupd_ready,
  input  logic [CONN_W-1:0]             dupd_conn_id,
  input  logic [WORD_W-1:0]             dupd_word,

  // Messages to the banks
  output logic [NUM_STAGES-1:0]         dch_valid,
  input  logic [NUM_STAGES-1:0]         dch_ready,
  output logic [2*NUM_STAGES-1:0]       dch_type,
  output logic [CONN_W*NUM_STAGES-1:0]  dch_conn_id,
  output logic [WAY_W*NUM_STAGES-1:0]   dch_way,
  output logic [WORD_W*NUM_STAGES-1:0]  dch_word,
  output logic [NUM_STAGES-1:0]         dch_owner_word,

  // Staging buffer and memory
  output logic                          stg_rd_valid,
  output logic [TRACKER_W-1:0]          stg_rd_index,
  output logic                          mreq_valid,
  output logic [TRACKER_W-1:0]          mreq_index,
  output logic [CONN_W-1:0]             mreq_conn_id,
  input  logic                          fbeat_valid,
  input  logic [TRACKER_W-1:0]          fbeat_index,
  input  logic [TRACKER_ENTRIES-1:0]    stg_busy
);

  localparam int REQUEST_W = 96;

  // Scan is stitched by the flow
  logic scan_unused;

  assign scan_out    = 2'b00;
  assign scan_unused = ^{scan_en, test_mode, scan_in};

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  // The synchronized reset is registered once more here and then fans out,
  // so the port sees one flip-flop. Reset and its release act one cycle
  // after the pin.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic [1:0]                  owner_q;
  logic [NUM_STAGES-1:0]       readers_q;
  logic                        inval_valid_q;
  logic [CONN_W-1:0]           inval_conn_id_q;
  logic [NUM_STAGES-1:0]       channel_ready_q;
  logic                        beat_valid_q;
  logic [TRACKER_W-1:0]        beat_index_q;
  logic [TRACKER_ENTRIES-1:0]  staging_busy_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inval_valid_q   <= 1'b0;
      channel_ready_q <= '0;
      beat_valid_q    <= 1'b0;
      staging_busy_q  <= '1;
    end else begin
      inval_valid_q   <= cfg_inval_valid;
      channel_ready_q <= dch_ready;
      beat_valid_q    <= fbeat_valid;
      staging_busy_q  <= stg_busy;
    end
  end

  always_ff @(posedge clk) begin
    owner_q         <= cfg_owner;
    readers_q       <= cfg_readers;
    inval_conn_id_q <= cfg_inval_conn_id;
    beat_index_q    <= fbeat_index;
  end

  // --------------------------------------------------------------------------
  // Request queues
  // --------------------------------------------------------------------------
  logic                            init_done;
  logic [NUM_STAGES-1:0]           request_valid;
  logic [NUM_STAGES*REQUEST_W-1:0] request_data;
  logic [NUM_STAGES-1:0]           request_pop;

  for (genvar b = 0; b < NUM_STAGES; b++) begin : g_request
    logic [REQUEST_W-1:0] packed_request;

    assign packed_request = {dreq_word[WORD_W*b +: WORD_W],
                             dreq_held[b],
                             dreq_dirty[b],
                             dreq_victim_tag[TAG_W*b +: TAG_W],
                             dreq_victim_valid[b],
                             dreq_way[WAY_W*b +: WAY_W],
                             dreq_conn_id[CONN_W*b +: CONN_W],
                             dreq_type[3*b +: 3]};

    csc_dir_request_queue u_queue (
      .clk        (clk),
      .rst_n      (reset_n),
      .enable     (init_done),
      .in_valid   (dreq_valid[b]),
      .in_data    (packed_request),
      .in_ready   (dreq_ready[b]),
      .head_valid (request_valid[b]),
      .head_data  (request_data[REQUEST_W*b +: REQUEST_W]),
      .pop        (request_pop[b])
    );
  end

  // --------------------------------------------------------------------------
  // Update queue
  // --------------------------------------------------------------------------
  logic                 update_valid;
  logic [CONN_W-1:0]    update_conn_id;
  logic [WORD_W-1:0]    update_word;
  logic                 update_issue;
  logic                 update_commit;
  logic                 update_rewind;
  logic                 hold;

  csc_dir_update_queue u_updates (
    .clk           (clk),
    .rst_n         (reset_n),
    .enable        (init_done),
    .hold          (hold),
    .in_valid      (dupd_valid),
    .in_conn_id    (dupd_conn_id),
    .in_word       (dupd_word),
    .in_ready      (dupd_ready),
    .issue_valid   (update_valid),
    .issue_conn_id (update_conn_id),
    .issue_word    (update_word),
    .issue         (update_issue),
    .commit        (update_commit),
    .rewind        (update_rewind)
  );

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------
  logic                  sram_ce;
  logic                  sram_we;
  logic [INDEX_W-1:0]    sram_addr;
  logic [2*ENTRY_W-1:0]  sram_wdata;
  logic [2*ENTRY_W-1:0]  sram_rdata;

  csc_dir_engine u_engine (
    .clk            (clk),
    .rst_n          (reset_n),
    .owner          (owner_q),
    .readers        (readers_q),
    .inval_valid    (inval_valid_q),
    .inval_conn_id  (inval_conn_id_q),
    .inval_busy     (cfg_inval_busy),
    .init_done      (init_done),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_pop    (request_pop),
    .update_valid   (update_valid),
    .update_conn_id (update_conn_id),
    .update_word    (update_word),
    .update_issue   (update_issue),
    .update_commit  (update_commit),
    .update_rewind  (update_rewind),
    .hold           (hold),
    .staging_busy   (staging_busy_q),
    .beat_valid     (beat_valid_q),
    .beat_index     (beat_index_q),
    .channel_ready  (channel_ready_q),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata),
    .dch_valid      (dch_valid),
    .dch_type       (dch_type),
    .dch_conn_id    (dch_conn_id),
    .dch_way        (dch_way),
    .dch_word       (dch_word),
    .dch_owner_word (dch_owner_word),
    .stg_rd_valid   (stg_rd_valid),
    .stg_rd_index   (stg_rd_index),
    .mreq_valid     (mreq_valid),
    .mreq_index     (mreq_index),
    .mreq_conn_id   (mreq_conn_id)
  );

  assign cfg_init_done = init_done;

  // --------------------------------------------------------------------------
  // Directory macros
  // --------------------------------------------------------------------------
  csc_sram_256x128 u_ways_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[ENTRY_W-1:0]),
    .rdata (sram_rdata[ENTRY_W-1:0])
  );

  csc_sram_256x128 u_ways_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[2*ENTRY_W-1:ENTRY_W]),
    .rdata (sram_rdata[2*ENTRY_W-1:ENTRY_W])
  );

endmodule
