# ============================================================================
# write_abstract.tcl : placed partition as a LEF and a timing view
# ============================================================================

# The top places and times the partition by these views until the partition
# is routed. Each corner's view is written in a session of its own, so that
# no corner's delays leak into another's. The constraints are the placed
# design's, without the driving cells, which the top's own cells replace.

set corner  [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_db  $::env(PLACED_ODB)
read_sdc $::env(VIEW_SDC)
source   $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

estimate_parasitics -placement

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
