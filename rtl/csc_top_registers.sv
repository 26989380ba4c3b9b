// ============================================================================
// csc_top_registers.sv : AXI4-Lite slave and control registers
// ============================================================================

module csc_top_registers
  import csc_pkg::*;
(
  input  logic        clk_reg,
  input  logic        reset_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Core copies, loaded while in reset
  input  logic        copy_enable,
  input  logic [1:0]  copy_owner,
  input  logic [3:0]  copy_readers,

  // Core status and event counts of the last two clk cycles
  input  logic        core_request_n,
  input  logic        status_init_done,
  input  logic        status_inval_busy,
  input  logic        status_core_in_reset,
  input  logic [7:0]  hit_events,
  input  logic [7:0]  miss_events,
  input  logic [4:0]  corrected_events,
  input  logic [4:0]  detected_events,

  // Register values and write strobes
  output logic        ctrl_enable,
  output logic [1:0]  share_owner,
  output logic [3:0]  share_readers,
  output logic [19:0] inval_conn_id,
  output logic [13:0] inject_mask,
  output logic [1:0]  inject_stage,
  output logic        ctrl_written,
  output logic        share_written,
  output logic        inval_written,
  output logic        inject_written
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [5:0] WORD_CTRL       = 6'h00;
  localparam logic [5:0] WORD_STATUS     = 6'h01;
  localparam logic [5:0] WORD_SHARE      = 6'h02;
  localparam logic [5:0] WORD_CONN_INVAL = 6'h03;
  localparam logic [5:0] WORD_ECC_INJECT = 6'h04;
  localparam logic [5:0] WORD_HIT_COUNT  = 6'h08;
  localparam logic [5:0] WORD_MISS_COUNT = 6'h0C;
  localparam logic [5:0] WORD_ECC_CORR   = 6'h10;
  localparam logic [5:0] WORD_ECC_DET    = 6'h11;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Write channels
  // ==========================================================================
  logic        aw_full_q;
  logic        aw_ready_q;
  logic [5:0]  aw_word_q;
  logic        w_full_q;
  logic        w_ready_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;

  logic        aw_accept;
  logic        w_accept;
  logic        write_now;
  logic        aw_full_next;
  logic        w_full_next;
  logic        b_valid_next;

  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign w_accept  = s_axi_wvalid & s_axi_wready;
  assign write_now = aw_full_q & w_full_q & ~b_valid_q;

  assign aw_full_next = write_now ? 1'b0 : (aw_full_q | aw_accept);
  assign w_full_next  = write_now ? 1'b0 : (w_full_q | w_accept);
  assign b_valid_next = write_now | (b_valid_q & ~s_axi_bready);

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      aw_full_q  <= 1'b0;
      aw_ready_q <= 1'b1;
      w_full_q   <= 1'b0;
      w_ready_q  <= 1'b1;
      b_valid_q  <= 1'b0;
    end else begin
      aw_full_q  <= aw_full_next;
      aw_ready_q <= ~aw_full_next;
      w_full_q   <= w_full_next;
      w_ready_q  <= ~w_full_next;
      b_valid_q  <= b_valid_next;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (aw_accept) begin
      aw_word_q <= s_axi_awaddr[7:2];
    end
    if (w_accept) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // Byte merge
  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [3:0]  strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  // Write decode
  logic        hit_word;
  logic        miss_word;
  logic        write_ctrl;
  logic        write_share;
  logic        write_inval;
  logic        write_inject;
  logic        write_corr;
  logic        write_det;
  logic        write_mapped;
  logic        write_strobed;
  logic        share_refused;
  logic        inval_refused;
  logic        inval_hold;
  logic [3:0]  write_hit;
  logic [3:0]  write_miss;

  assign hit_word  = (aw_word_q[5:2] == WORD_HIT_COUNT[5:2]);
  assign miss_word = (aw_word_q[5:2] == WORD_MISS_COUNT[5:2]);

  assign write_strobed = write_now & (|w_strb_q);
  assign write_ctrl    = write_now & (aw_word_q == WORD_CTRL);
  assign write_share   = write_now & (aw_word_q == WORD_SHARE);
  assign write_inval   = write_now & (aw_word_q == WORD_CONN_INVAL);
  assign write_inject  = write_now & (aw_word_q == WORD_ECC_INJECT);
  assign write_corr    = write_strobed & (aw_word_q == WORD_ECC_CORR);
  assign write_det     = write_strobed & (aw_word_q == WORD_ECC_DET);

  // Refused writes
  assign share_refused = ctrl_enable;
  assign inval_refused = inval_hold | status_inval_busy | status_core_in_reset | ~status_init_done;

  always_comb begin
    for (int s = 0; s < NUM_STAGES; s++) begin
      write_hit[s]  = write_strobed & hit_word & (aw_word_q[1:0] == 2'(s));
      write_miss[s] = write_strobed & miss_word & (aw_word_q[1:0] == 2'(s));
    end
  end

  always_comb begin
    case (aw_word_q)
      WORD_CTRL,
      WORD_STATUS,
      WORD_SHARE,
      WORD_CONN_INVAL,
      WORD_ECC_INJECT,
      WORD_ECC_CORR,
      WORD_ECC_DET: write_mapped = 1'b1;
      default:      write_mapped = hit_word | miss_word;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      b_resp_q <= RESP_OKAY;
    end else if (write_now) begin
      if (!write_mapped || (write_share && share_refused) || (write_inval && inval_refused)) begin
        b_resp_q <= RESP_SLVERR;
      end else begin
        b_resp_q <= RESP_OKAY;
      end
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================
  logic [31:0] share_word;
  logic [31:0] inval_word;
  logic [31:0] inject_word;
  logic [31:0] share_merged;
  logic [31:0] inval_merged;
  logic [31:0] inject_merged;

  assign share_word  = {24'b0, share_readers, 2'b0, share_owner};
  assign inval_word  = {12'b0, inval_conn_id};
  assign inject_word = {14'b0, inject_stage, 2'b0, inject_mask};

  assign share_merged  = merge(share_word, w_data_q, w_strb_q);
  assign inval_merged  = merge(inval_word, w_data_q, w_strb_q);
  assign inject_merged = merge(inject_word, w_data_q, w_strb_q);

  // Reserved bits and the byte offset within a word
  logic unused_bits;

  assign unused_bits = ^{share_merged[31:8], share_merged[3:2], inval_merged[31:20],
                         inject_merged[31:18], inject_merged[15:14],
                         s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // CTRL and SHARE follow the core's copies while in reset, so that after a
  // register reset alone they show the values in use.
  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      ctrl_enable   <= copy_enable;
      share_owner   <= copy_owner;
      share_readers <= copy_readers;
      inval_conn_id <= '0;
      inject_mask   <= '0;
      inject_stage  <= '0;
    end else begin
      if (write_ctrl && w_strb_q[0]) begin
        ctrl_enable <= w_data_q[0];
      end
      if (write_share && !share_refused) begin
        share_owner   <= share_merged[1:0];
        share_readers <= share_merged[7:4];
      end
      if (write_inval && !inval_refused) begin
        inval_conn_id <= inval_merged[19:0];
      end
      if (write_inject) begin
        inject_mask  <= inject_merged[13:0];
        inject_stage <= inject_merged[17:16];
      end
    end
  end

  // INVAL_BUSY rises with an accepted CONN_INVAL write. The core's status
  // shows the invalidation from the second clk_reg edge after it on.
  logic [1:0] inval_hold_q;

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      inval_hold_q <= '0;
    end else if (write_inval && !inval_refused) begin
      inval_hold_q <= 2'd2;
    end else if (inval_hold) begin
      inval_hold_q <= inval_hold_q - 2'd1;
    end
  end

  assign inval_hold = (inval_hold_q != 2'd0);

  // Write strobes, one clk_reg cycle each
  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      ctrl_written   <= 1'b0;
      share_written  <= 1'b0;
      inval_written  <= 1'b0;
      inject_written <= 1'b0;
    end else begin
      ctrl_written   <= write_ctrl;
      share_written  <= write_share & ~share_refused;
      inval_written  <= write_inval & ~inval_refused;
      inject_written <= write_inject;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Each clk_reg cycle adds the events of both of its clk cycles. The core
  // reset request blocks them before the core's event registers clear.
  logic        core_seen_q;
  logic [31:0] hit_count_q  [NUM_STAGES];
  logic [31:0] miss_count_q [NUM_STAGES];
  logic [31:0] corr_count_q;
  logic [31:0] det_count_q;
  logic [1:0]  hit_increment  [NUM_STAGES];
  logic [1:0]  miss_increment [NUM_STAGES];
  logic [4:0]  corr_increment;
  logic [4:0]  det_increment;

  always_ff @(posedge clk_reg) begin
    core_seen_q <= ~core_request_n;
  end

  // The increment arrives late from the core side, so only the low four bits
  // add it, and their carry selects the upper bits or their precomputed sum.
  function automatic logic [31:0] count_up(input logic [31:0] count,
                                           input logic [3:0]  increment);
    logic [4:0]  low;
    logic [27:0] high;
    low  = {1'b0, count[3:0]} + {1'b0, increment};
    high = low[4] ? (count[31:4] + 28'd1) : count[31:4];
    return {high, low[3:0]};
  endfunction

  // The ECC increments reach 24, so their counters take them in five bits
  function automatic logic [31:0] count_up_wide(input logic [31:0] count,
                                                input logic [4:0]  increment);
    logic [5:0]  low;
    logic [26:0] high;
    low  = {1'b0, count[4:0]} + {1'b0, increment};
    high = low[5] ? (count[31:5] + 27'd1) : count[31:5];
    return {high, low[4:0]};
  endfunction

  always_comb begin
    for (int s = 0; s < NUM_STAGES; s++) begin
      hit_increment[s]  = core_seen_q ? 2'd0 : hit_events[2*s +: 2];
      miss_increment[s] = core_seen_q ? 2'd0 : miss_events[2*s +: 2];
    end
    corr_increment = core_seen_q ? 5'd0 : corrected_events;
    det_increment  = core_seen_q ? 5'd0 : detected_events;
  end

  always_ff @(posedge clk_reg) begin
    for (int s = 0; s < NUM_STAGES; s++) begin
      if (!reset_n || write_hit[s]) begin
        hit_count_q[s] <= '0;
      end else begin
        hit_count_q[s] <= count_up(hit_count_q[s], 4'(hit_increment[s]));
      end
      if (!reset_n || write_miss[s]) begin
        miss_count_q[s] <= '0;
      end else begin
        miss_count_q[s] <= count_up(miss_count_q[s], 4'(miss_increment[s]));
      end
    end
    if (!reset_n || write_corr) begin
      corr_count_q <= '0;
    end else begin
      corr_count_q <= count_up_wide(corr_count_q, corr_increment);
    end
    if (!reset_n || write_det) begin
      det_count_q <= '0;
    end else begin
      det_count_q <= count_up_wide(det_count_q, det_increment);
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================
  logic        ar_ready_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        ar_accept;
  logic        r_valid_next;
  logic [5:0]  read_word;
  logic [31:0] read_data;
  logic        read_mapped;

  assign ar_accept    = s_axi_arvalid & s_axi_arready;
  assign r_valid_next = ar_accept | (r_valid_q & ~s_axi_rready);
  assign read_word    = s_axi_araddr[7:2];

  always_comb begin
    read_data   = '0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_CTRL:       read_data = {31'b0, ctrl_enable};
      WORD_STATUS:     read_data = {29'b0, status_core_in_reset, status_inval_busy | inval_hold, status_init_done};
      WORD_SHARE:      read_data = share_word;
      WORD_CONN_INVAL: read_data = inval_word;
      WORD_ECC_INJECT: read_data = inject_word;
      WORD_ECC_CORR:   read_data = corr_count_q;
      WORD_ECC_DET:    read_data = det_count_q;
      default: begin
        if (read_word[5:2] == WORD_HIT_COUNT[5:2]) begin
          read_data = hit_count_q[read_word[1:0]];
        end else if (read_word[5:2] == WORD_MISS_COUNT[5:2]) begin
          read_data = miss_count_q[read_word[1:0]];
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      ar_ready_q <= 1'b1;
      r_valid_q  <= 1'b0;
    end else begin
      ar_ready_q <= ~r_valid_next;
      r_valid_q  <= r_valid_next;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      r_resp_q <= RESP_OKAY;
    end else if (ar_accept) begin
      r_resp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (ar_accept) begin
      r_data_q <= read_data;
    end
  end

  // ==========================================================================
  // Port outputs
  // ==========================================================================
  // Handshake outputs are gated with the reset state, which also covers the
  // cycles in which clk_reg is held and the registers keep old values.
  assign s_axi_awready = aw_ready_q & reset_n;
  assign s_axi_wready  = w_ready_q & reset_n;
  assign s_axi_bvalid  = b_valid_q & reset_n;
  assign s_axi_bresp   = b_resp_q;
  assign s_axi_arready = ar_ready_q & reset_n;
  assign s_axi_rvalid  = r_valid_q & reset_n;
  assign s_axi_rdata   = r_data_q;
  assign s_axi_rresp   = r_resp_q;

endmodule
