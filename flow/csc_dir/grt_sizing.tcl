# ============================================================================
# grt_sizing.tcl : port path sizing on the global routes
# ============================================================================

# Sized on the global routes, so that detailed routing takes every change
# at once. A routed ECO that sized the same cells and routed their nets
# again lost up to 9 ps of setup on the new wires in a round.
source $::env(FLOW_DIR)/csc_dir/port_sizing.tcl

estimate_parasitics -global_routing
global_route -start_incremental
set sized [size_on_misses $::env(PORT_HOLD_MARGIN) 0]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sizing.rpt

estimate_parasitics -global_routing
puts [format "Port path sizing: %d cells, setup %.1f ps, hold %.1f ps" $sized \
        [sta::worst_slack -max] [sta::worst_slack -min]]
