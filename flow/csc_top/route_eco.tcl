# ============================================================================
# route_eco.tcl : the top's routed ECO steps in order
# ============================================================================

source $::env(FLOW_DIR)/csc_top/eco_ports.tcl
source $::env(FLOW_DIR)/csc_top/route_partition_inputs.tcl
