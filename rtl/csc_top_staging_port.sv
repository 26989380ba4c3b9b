// ============================================================================
// csc_top_staging_port.sv : staging buffer port arbitration
// ============================================================================

// The directory's FILL read comes straight from its output register and always
// takes the port. The other requests come from registers and use the cycles
// that the directory leaves free, fill beats first, then write-back slots,
// then memory link reads. Address and write data follow fill_present, which
// comes from registers alone, so write-backs and link reads also wait while a
// beat that is about to be dropped stands at the head.
module csc_top_staging_port
  import csc_pkg::*;
#(
  localparam int WRITEBACK_ENTRIES = STAGING_ENTRIES - TRACKER_ENTRIES,
  localparam int WRITEBACK_W       = $clog2(WRITEBACK_ENTRIES)
)
(
  // Directory FILL read
  input  logic                  dir_read_valid,
  input  logic [TRACKER_W-1:0]  dir_read_index,

  // Fill beat write
  input  logic                  fill_present,
  input  logic                  fill_request,
  input  logic [TRACKER_W-1:0]  fill_index,
  input  logic [BEAT_W-1:0]     fill_data,
  output logic                  fill_done,

  // Write-back slot write
  input  logic                  writeback_request,
  input  logic [WRITEBACK_W-1:0] writeback_index,
  input  logic [BEAT_W-1:0]     writeback_beat,
  output logic                  writeback_done,

  // Memory link read of a write-back entry
  input  logic                  link_request,
  input  logic [WRITEBACK_W-1:0] link_index,
  output logic                  link_done,

  // Macros
  output logic                  sram_ce,
  output logic                  sram_we,
  output logic [STAGING_W-1:0]  sram_addr,
  output logic [BEAT_W-1:0]     sram_wdata
);

  logic                 pick_fill;
  logic                 pick_writeback;
  logic                 pick_link;
  logic                 local_valid;
  logic [STAGING_W-1:0] local_addr;

  assign pick_fill      = fill_request;
  assign pick_writeback = ~fill_present & writeback_request;
  assign pick_link      = ~fill_present & ~writeback_request & link_request;
  assign local_valid    = pick_fill | pick_writeback | pick_link;

  always_comb begin
    if (fill_present) begin
      local_addr = STAGING_W'(fill_index);
    end else if (pick_writeback) begin
      local_addr = STAGING_W'(TRACKER_ENTRIES) + STAGING_W'(writeback_index);
    end else begin
      local_addr = STAGING_W'(TRACKER_ENTRIES) + STAGING_W'(link_index);
    end
  end

  // Port
  assign sram_ce    = dir_read_valid | local_valid;
  assign sram_we    = ~dir_read_valid & (pick_fill | pick_writeback);
  assign sram_addr  = dir_read_valid ? STAGING_W'(dir_read_index) : local_addr;
  assign sram_wdata = fill_present ? fill_data : writeback_beat;

  assign fill_done      = pick_fill & ~dir_read_valid;
  assign writeback_done = pick_writeback & ~dir_read_valid;
  assign link_done      = pick_link & ~dir_read_valid;

endmodule
