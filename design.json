{
 "top": "csc_top",
 "files": [
  "rtl/csc_pkg.sv",
  "rtl/csc_secded_pkg.sv",
  "rtl/csc_sram_256x64.sv",
  "rtl/csc_sram_256x128.sv",
  "rtl/csc_sram_64x256.sv",
  "rtl/csc_clock_divider.sv",
  "rtl/csc_clock_mux.sv",
  "rtl/csc_sync.sv",
  "rtl/csc_reset_sync.sv",
  "rtl/csc_bank_dirty.sv",
  "rtl/csc_bank_dchq.sv",
  "rtl/csc_bank_outq.sv",
  "rtl/csc_bank.sv",
  "rtl/csc_dir_tracker.sv",
  "rtl/csc_dir_request_queue.sv",
  "rtl/csc_dir_update_queue.sv",
  "rtl/csc_dir_engine.sv",
  "rtl/csc_dir.sv",
  "rtl/csc_top_config.sv",
  "rtl/csc_top_reset.sv",
  "rtl/csc_top_registers.sv",
  "rtl/csc_top_staging_port.sv",
  "rtl/csc_top_fill.sv",
  "rtl/csc_top_writeback.sv",
  "rtl/csc_top_east.sv",
  "rtl/csc_top_hop.sv",
  "rtl/csc_top_lookup.sv",
  "rtl/csc_top_response.sv",
  "rtl/csc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "csc_tb",
  "files": [
   "tb/csc_tb.sv"
  ],
  "inc": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=write_read",
   "+test=miss_chain",
   "+test=conflict",
   "+test=evict_inclusion",
   "+test=shared_race",
   "+test=ecc",
   "+test=backpressure",
   "+test=core_reset",
   "+test=core_reset +bank_update_pressure",
   "+test=reg_reset",
   "+test=regmap"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/csc_model.py",
 "macros": [
  "csc_bank",
  "csc_dir",
  "fakeram7_64x256",
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/csc_top/config.mk",
  "sdc": [
   "constraints/csc_top.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Oracle's SPARC M7 Processor (IEEE Micro, 2015)"
  ]
 },
 "more_resets": [
  {
   "port": "s_axi_aresetn",
   "active": "low",
   "sync": false
  }
 ]
}