# ============================================================================
# route_layers.tcl : top global routing capacity
# ============================================================================

# The partitions' obstructions and the supply straps are already taken off
# every layer's capacity, so each layer keeps a reserve of 15% instead of
# the platform's quarter.
set_global_routing_layer_adjustment M2-M7 0.15
