# ============================================================================
# placed_timing.tcl : setup timing of the legal placement
# ============================================================================

# Scan flip-flops, stitched chains and clock gates are all in place here.
# Clocks are ideal, wires estimated from placement, and the constraints carry
# the sign-off uncertainty and derates.

estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_5_place_dp_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_tns -digits 1                 >> $report
report_worst_slack -max -digits 1    >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

report_tns -digits 1
report_worst_slack -max -digits 1
