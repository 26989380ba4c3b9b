# ============================================================================
# flat_timing.tcl : top and partitions timed flat at one corner
# ============================================================================

# Every level's routed netlist is read, and each partition instance gets its
# own level's extracted parasitics by path, so that the partitions' clock
# trees and port paths are timed as built, not through their views. One
# corner a session, as for the views.

set corner  [dict get {slow SS fast FF} $::env(FLAT_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ============================================================================
# Libraries and netlists
# ============================================================================
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design csc_top

# ============================================================================
# Constraints and parasitics
# ============================================================================
# The port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# ============================================================================
# Reports
# ============================================================================
puts "FLAT corner $::env(FLAT_CORNER)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
puts "FLAT end"
