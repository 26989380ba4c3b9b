# ============================================================================
# eco_threshold.tcl : routed threshold swaps on the last port misses
# ============================================================================

# The last setup and hold misses of the port paths are closed on the routed
# layout by swapping cells between thresholds only. The three libraries
# share every cell's outline and pins, so no wire changes. An ECO that also
# changed sizes and routed the touched nets again lost up to 9 ps of setup
# on the new wires in a round.
source $::env(FLOW_DIR)/csc_dir/port_sizing.tcl

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/6_1_fill.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts [format "Routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set swapped [size_on_misses $::env(PORT_HOLD_MARGIN) 1]
incr swapped [size_on_hold_misses $::env(PORT_HOLD_MARGIN) 1]
puts [format "Threshold swaps: %d cells, setup %.1f ps, hold %.1f ps" $swapped \
        [sta::worst_slack -max] [sta::worst_slack -min]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
