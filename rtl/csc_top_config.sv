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

  // Partition status and events
  input  logic [3:0]  bank_init_done,
  input  logic        dir_init_done,
  input  logic        dir_inval_busy,
  input  logic [3:0]  bank_ecc_corrected,
  input  logic [3:0]  bank_ecc_detected,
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
  output logic [19:0] cfg_inval_conn_id,
  output logic        core_open,

  // Status and events for the registers
  output logic        status_init_done,
  output logic        status_inval_busy,
  output logic        status_core_in_reset,
  output logic [3:0]  hit_event,
  output logic [3:0]  hit_event_previous,
  output logic [3:0]  miss_event,
  output logic [3:0]  miss_event_previous,
  output logic [3:0]  corrected_event,
  output logic [3:0]  corrected_event_previous,
  output logic [3:0]  detected_event,
  output logic [3:0]  detected_event_previous
);

  // ==========================================================================
  // Register sampling
  // ==========================================================================
  // Register outputs are sampled only at a rising edge of clk_reg, and only
  // while the register domain is neither requested into reset nor held there,
  // so a strobe or value of a domain in reset never reaches the core.
  logic register_live;
  logic register_sample;

  assign register_live   = register_request_n & register_reset_n;
  assign register_sample = phase & register_live;

  // ==========================================================================
  // Copies of CTRL and SHARE
  // ==========================================================================
  // After release the copies are reloaded from the registers before the ports
  // open. A register domain in reset will itself load the copies' reset values.
  logic       reload_pending_q;
  logic       open_q;
  logic       enable_next;
  logic [1:0] owner_next;
  logic [3:0] readers_next;

  always_comb begin
    enable_next  = cfg_enable;
    owner_next   = cfg_owner;
    readers_next = cfg_readers;
    if (!reset_n) begin
      enable_next  = 1'b1;
      owner_next   = SHARE_OWNER_RESET;
      readers_next = SHARE_READERS_RESET;
    end else if (reload_pending_q) begin
      if (register_live) begin
        enable_next  = ctrl_enable;
        owner_next   = share_owner;
        readers_next = share_readers;
      end
    end else begin
      if (register_sample && ctrl_written) begin
        enable_next = ctrl_enable;
      end
      if (register_sample && share_written) begin
        owner_next   = share_owner;
        readers_next = share_readers;
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_enable       <= enable_next;
    cfg_owner        <= owner_next;
    cfg_readers      <= readers_next;
    owner_select     <= 4'b0001 << owner_next;
    reload_pending_q <= ~reset_n;
    open_q           <= core_request_n & reset_n & ~reload_pending_q;
  end

  assign core_open = open_q;

  // ==========================================================================
  // Pulses
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_inject_valid <= '0;
      cfg_inval_valid  <= 1'b0;
    end else begin
      for (int s = 0; s < NUM_STAGES; s++) begin
        cfg_inject_valid[s] <= register_sample & inject_written & (inject_stage == 2'(s));
      end
      cfg_inval_valid <= register_sample & inval_written;
    end
  end

  always_ff @(posedge clk) begin
    if (register_sample && inject_written) begin
      cfg_inject_mask <= inject_mask;
    end
    if (register_sample && inval_written) begin
      cfg_inval_conn_id <= inval_conn_id;
    end
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================
  logic [3:0] corrected_q;
  logic [3:0] detected_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_init_done  <= 1'b0;
      status_inval_busy <= 1'b0;
      corrected_q       <= '0;
      detected_q        <= '0;
    end else begin
      status_init_done  <= &bank_init_done & dir_init_done;
      status_inval_busy <= dir_inval_busy;
      corrected_q       <= bank_ecc_corrected;
      detected_q        <= bank_ecc_detected;
    end
  end

  assign status_core_in_reset = ~open_q;
  assign hit_event            = response_valid & response_hit;
  assign miss_event           = response_valid & ~response_hit;
  assign corrected_event      = corrected_q;
  assign detected_event       = detected_q;

  // Events of the first clk cycle of each clk_reg cycle
  always_ff @(posedge clk) begin
    hit_event_previous       <= hit_event;
    miss_event_previous      <= miss_event;
    corrected_event_previous <= corrected_q;
    detected_event_previous  <= detected_q;
  end

endmodule
