# ============================================================================
# write_view_sdc.tcl : constraints of one mode, as the views were timed
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}

read_db   $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# The port budgets resolve to the register nearest the mean arrival at SS
set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 3 $::env(VIEW_OUT)
puts [format "%s mean clk arrival at SS (ps): %.1f" $::env(VIEW_MODE) [mean_clock_arrival clk]]
