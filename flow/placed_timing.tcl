# ============================================================================
# placed_timing.tcl : setup repair and timing of the legal placement
# ============================================================================

# Scan flip-flops, stitched chains and clock gates are all in place here.
# Clocks are ideal and wires estimated from placement, under the sign-off
# uncertainty and derates. Only setup is repaired: hold waits for the clock
# tree, since with ideal clocks it would only pad the scan paths.

set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/signal_wires.tcl

# The constraints again: their scan exceptions apply once the scan
# flip-flops are in, which is after the flow first read them
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_5_place_dp_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_tns -digits 1                 >> $report
report_worst_slack -max -digits 1    >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

report_tns -digits 1
report_worst_slack -max -digits 1
