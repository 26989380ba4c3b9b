// ============================================================================
// csc_top_config.sv : core copies of the registers and core events
// ============================================================================

module csc_top_config
  import csc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_request_n,
  input  logic        register_request_n,
  input  logic        register_reset_n,
  input  logic        phase,

  // Registers, clk_reg
  input  logic        ctrl_enable,
  input  logic [1:0]  share_owner,
  input  logic [3:0]  share_readers,
  input  logic [19:0] inval_conn_id,
  input  logic [13:0] inject_mask,
  input  logic [1:0]  inject_stage,
  input  logic        ctrl_written,
  input  logic        share_written,
  input  logic        inval_written,
  input  logic        inject_written,

  // Partition status, traffic and events
  input  logic [3:0]  bank_init_done,
  input  logic [3:0]  bank_inval_pending,
  input  logic        dir_init_done,
  input  logic        dir_inval_busy,
  input  logic [7:0]  bank_ecc_corrected,
  input  logic [7:0]  bank_ecc_detected,
  input  logic [3:0]  lookup_accepted,
  input  logic [3:0]  response_valid,
  input  logic [3:0]  response_hit,

  // Core copies and pulses
  output logic        cfg_enable,
  output logic [1:0]  cfg_owner,
  output logic [3:0]  cfg_readers,
  output logic [3:0]  owner_select,
  output logic [3:0]  cfg_inject_valid,
  output logic [13:0] cfg_inject_mask,
  output logic        cfg_inval_valid,
  output logic        cfg_inval_start,
  output logic [19:0] cfg_inval_conn_id,
  output logic        core_open_next,
  output logic        lookup_open,

  // Register-side views, steady at every rising edge of clk_reg
  output logic        view_core_request_n,
  output logic        view_enable,
  output logic [1:0]  view_owner,
  output logic [3:0]  view_readers,
  output logic        view_init_done,
  output logic        view_inval_busy,
  output logic        view_core_in_reset,
  output logic [7:0]  view_hits,
  output logic [7:0]  view_misses,
  output logic [4:0]  view_corrected,
  output logic [4:0]  view_detected
);

  // ==========================================================================
  // Register sampling
  // ==========================================================================
  // Register outputs are sampled only at a rising edge of clk_reg, and only
  // while the register domain is neither requested into reset nor held there,
  // so a strobe or value of a domain in reset never reaches the core. The
  // register logic's release is taken a cycle late, before the next clk_reg
  // edge, and its assertion comes after the request.
  logic register_released_q;
  logic register_live;
  logic register_sample;

  always_ff @(posedge clk) begin
    register_released_q <= register_reset_n;
  end

  assign register_live   = register_request_n & register_released_q;
  assign register_sample = phase & register_live;

  // ==========================================================================
  // Quiet core
  // ==========================================================================
  // No lookup outstanding, no invalidation, and 16 cycles with the lookup
  // ports closed and without a response. The accepted flags come from the
  // ports a cycle late and are registered here once more, so the count starts
  // only once the ports are closed, which covers a lookup still on its way.
  localparam int QUIET_CYCLES = 16;

  logic       status_inval_busy;

  logic [3:0] accepted_q;
  logic       lookup_open_q;
  logic       lookups_closed_q;
  logic [6:0] outstanding_q;
  logic [4:0] quiet_count_q;
  logic       quiet;

  function automatic logic [6:0] count_ones(input logic [3:0] bits);
    logic [6:0] total;
    total = '0;
    for (int b = 0; b < 4; b++) begin
      total = total + 7'(bits[b]);
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_q       <= '0;
      lookups_closed_q <= 1'b1;
      outstanding_q    <= '0;
      quiet_count_q    <= '0;
    end else begin
      accepted_q       <= lookup_accepted;
      lookups_closed_q <= ~lookup_open_q;
      outstanding_q    <= outstanding_q + count_ones(accepted_q) - count_ones(response_valid);
      if ((|response_valid) || !lookups_closed_q) begin
        quiet_count_q <= '0;
      end else if (quiet_count_q != 5'(QUIET_CYCLES)) begin
        quiet_count_q <= quiet_count_q + 5'd1;
      end
    end
  end

  assign quiet = (outstanding_q == '0) & (accepted_q == '0) & (quiet_count_q == 5'(QUIET_CYCLES)) & ~status_inval_busy;

  // ==========================================================================
  // Copies of CTRL and SHARE
  // ==========================================================================
  // After release the copies are reloaded from the registers before the ports
  // open. A register domain in reset will itself load the copies' values. A
  // written SHARE waits for a quiet core, and ENABLE stays off until then.
  logic       written_enable;
  logic [1:0] written_owner;
  logic [3:0] written_readers;
  logic       reload_pending_q;
  logic       share_pending_q;
  logic       share_pending_next;
  logic       written_enable_next;
  logic [1:0] written_owner_next;
  logic [3:0] written_readers_next;
  logic [1:0] owner_next;
  logic [3:0] readers_next;
  logic       enable_next;

  always_comb begin
    written_enable_next  = written_enable;
    written_owner_next   = written_owner;
    written_readers_next = written_readers;
    share_pending_next   = share_pending_q;
    owner_next           = cfg_owner;
    readers_next         = cfg_readers;
    if (!reset_n) begin
      written_enable_next  = 1'b1;
      written_owner_next   = SHARE_OWNER_RESET;
      written_readers_next = SHARE_READERS_RESET;
      share_pending_next   = 1'b0;
      owner_next           = SHARE_OWNER_RESET;
      readers_next         = SHARE_READERS_RESET;
    end else if (reload_pending_q) begin
      if (register_live) begin
        written_enable_next  = ctrl_enable;
        written_owner_next   = share_owner;
        written_readers_next = share_readers;
        owner_next           = share_owner;
        readers_next         = share_readers;
      end
    end else begin
      if (register_sample && ctrl_written) begin
        written_enable_next = ctrl_enable;
      end
      if (register_sample && share_written) begin
        written_owner_next   = share_owner;
        written_readers_next = share_readers;
        share_pending_next   = 1'b1;
      end else if (share_pending_q && quiet) begin
        owner_next         = written_owner;
        readers_next       = written_readers;
        share_pending_next = 1'b0;
      end
    end
    enable_next = written_enable_next & ~share_pending_next;
  end

  logic open_q;

  assign core_open_next   = core_request_n & reset_n & ~reload_pending_q;
  // The lookup ports load this flag once more beside their pins, so it
  // reaches them a cycle later than the core's own open flag
  always_ff @(posedge clk) begin
    lookup_open_q <= core_open_next & enable_next;
  end

  assign lookup_open = lookup_open_q;

  always_ff @(posedge clk) begin
    written_enable   <= written_enable_next;
    written_owner    <= written_owner_next;
    written_readers  <= written_readers_next;
    share_pending_q  <= share_pending_next;
    cfg_enable       <= enable_next;
    cfg_owner        <= owner_next;
    cfg_readers      <= readers_next;
    owner_select     <= 4'b0001 << owner_next;
    reload_pending_q <= ~reset_n;
    open_q           <= core_open_next;
  end


  // ==========================================================================
  // Pulses
  // ==========================================================================
  // A CONN_INVAL write is held here until no bank has a miss of the
  // connection that was accepted up to the write, so that each is filled
  // first. The banks take the start and the connection at the next edge and
  // gather such misses for four cycles, and their output registers and the
  // OR register add one edge each, so the OR register is read from the
  // sixth edge after the write.
  localparam logic [2:0] INVAL_SETTLE = 3'd6;

  logic       inval_start;
  logic       inval_waiting_q;
  logic [2:0] inval_settle_q;
  logic       inval_pending_q;
  logic       inval_release;

  assign inval_start   = register_sample & inval_written;
  assign inval_release = inval_waiting_q & (inval_settle_q == '0) & ~inval_pending_q;

  always_ff @(posedge clk) begin
    inval_pending_q <= |bank_inval_pending;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_inject_valid <= '0;
      cfg_inval_valid  <= 1'b0;
      cfg_inval_start  <= 1'b0;
      inval_waiting_q  <= 1'b0;
      inval_settle_q   <= '0;
    end else begin
      for (int s = 0; s < NUM_STAGES; s++) begin
        cfg_inject_valid[s] <= register_sample & inject_written & (inject_stage == 2'(s));
      end
      cfg_inval_valid <= inval_release;
      cfg_inval_start <= inval_start;
      if (inval_start) begin
        inval_waiting_q <= 1'b1;
        inval_settle_q  <= INVAL_SETTLE;
      end else begin
        if (inval_release) begin
          inval_waiting_q <= 1'b0;
        end
        if (inval_settle_q != '0) begin
          inval_settle_q <= inval_settle_q - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_sample && inject_written) begin
      cfg_inject_mask <= inject_mask;
    end
    if (inval_start) begin
      cfg_inval_conn_id <= inval_conn_id;
    end
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================
  // INVAL_BUSY is held while the write waits, and then covers the cycles
  // between the pulse and the directory's own busy flag.
  localparam logic [2:0] INVAL_COVER = 3'd4;

  logic [2:0] inval_cover_q;
  logic       init_done_q;
  logic       inval_busy_q;
  logic [7:0] corrected_q;
  logic [7:0] detected_q;
  logic [3:0] corrected_total;
  logic [3:0] detected_total;
  logic [3:0] hit_event;
  logic [3:0] miss_event;
  logic [3:0] hit_previous_q;
  logic [3:0] miss_previous_q;
  logic [3:0] corrected_previous_q;
  logic [3:0] detected_previous_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inval_cover_q <= '0;
      init_done_q   <= 1'b0;
      inval_busy_q  <= 1'b0;
      corrected_q   <= '0;
      detected_q    <= '0;
    end else begin
      if (inval_start || inval_waiting_q) begin
        inval_cover_q <= INVAL_COVER;
      end else if (inval_cover_q != '0) begin
        inval_cover_q <= inval_cover_q - 3'd1;
      end
      init_done_q  <= &bank_init_done & dir_init_done;
      inval_busy_q <= dir_inval_busy | (inval_cover_q != '0);
      corrected_q  <= bank_ecc_corrected;
      detected_q   <= bank_ecc_detected;
    end
  end

  assign status_inval_busy = inval_busy_q;
  assign hit_event         = response_valid & response_hit;
  assign miss_event        = response_valid & ~response_hit;

  // Word counts of the four banks in this cycle, 0 to 12 each
  always_comb begin
    corrected_total = '0;
    detected_total  = '0;
    for (int s = 0; s < NUM_STAGES; s++) begin
      corrected_total = corrected_total + 4'(corrected_q[2*s +: 2]);
      detected_total  = detected_total + 4'(detected_q[2*s +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    hit_previous_q       <= hit_event;
    miss_previous_q      <= miss_event;
    corrected_previous_q <= corrected_total;
    detected_previous_q  <= detected_total;
  end

  // ==========================================================================
  // Register-side views
  // ==========================================================================
  // Every clk register that clk_reg logic reads changes only at clk edges that
  // are not clk_reg edges, so the clk_reg logic never meets a value launched
  // at its own edge, in simulation as in the cells. The event counts sum the
  // two clk cycles that end at each such edge, so every cycle is counted once.

  always_ff @(posedge clk) begin
    if (!phase) begin
      view_core_request_n <= core_request_n;
      view_enable         <= written_enable;
      view_owner          <= written_owner;
      view_readers        <= written_readers;
      view_init_done      <= init_done_q;
      view_inval_busy     <= inval_busy_q;
      view_core_in_reset  <= ~open_q;
      for (int s = 0; s < NUM_STAGES; s++) begin
        view_hits[2*s +: 2]   <= 2'(hit_event[s]) + 2'(hit_previous_q[s]);
        view_misses[2*s +: 2] <= 2'(miss_event[s]) + 2'(miss_previous_q[s]);
      end
      view_corrected <= 5'(corrected_total) + 5'(corrected_previous_q);
      view_detected  <= 5'(detected_total) + 5'(detected_previous_q);
    end
  end

endmodule
