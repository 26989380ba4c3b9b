// ============================================================================
// reset_crossing.f : file list of the reset crossing test
// ============================================================================
rtl/csc_pkg.sv
rtl/csc_secded_pkg.sv
rtl/csc_sram_256x64.sv
rtl/csc_sram_256x128.sv
rtl/csc_sram_64x256.sv
rtl/csc_clock_divider.sv
rtl/csc_clock_mux.sv
rtl/csc_sync.sv
rtl/csc_reset_sync.sv
rtl/csc_bank_dirty.sv
rtl/csc_bank_dchq.sv
rtl/csc_bank_outq.sv
rtl/csc_bank.sv
rtl/csc_dir_tracker.sv
rtl/csc_dir_request_queue.sv
rtl/csc_dir_update_queue.sv
rtl/csc_dir_engine.sv
rtl/csc_dir.sv
rtl/csc_top_config.sv
rtl/csc_top_reset.sv
rtl/csc_top_registers.sv
rtl/csc_top_staging_port.sv
rtl/csc_top_fill.sv
rtl/csc_top_writeback.sv
rtl/csc_top_east.sv
rtl/csc_top_hop.sv
rtl/csc_top_lookup.sv
rtl/csc_top_response.sv
rtl/csc_top.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_64x256.sv
tb/models/kit_cells.sv
tb/csc_reset_crossing_tb.sv
