# ============================================================================
# route_layers.tcl : top global routing capacity
# ============================================================================

# The partitions' obstructions and the supply straps are already taken off
# every layer's capacity, so each layer keeps a reserve of 15% instead of
# the platform's quarter.
set_global_routing_layer_adjustment M2-M7 0.15

# Router settings of the top, from the tools' folder (ROUTER_SETTINGS_TCL)
if {![info exists ::env(ROUTER_SETTINGS_TCL)] || ![file exists $::env(ROUTER_SETTINGS_TCL)]} {
  error "ROUTER_SETTINGS_TCL names no file: the top's router settings are missing"
}
source $::env(ROUTER_SETTINGS_TCL)
