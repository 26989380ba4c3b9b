# ============================================================================
# route_layers.tcl : global routing capacity of the top layer
# ============================================================================

# The data SRAMs fill 84 of the core's 88 um of height and block M1 to M4,
# so every net that crosses them east to west runs on M6. M6 holds no pins,
# and its supply straps are already taken off its capacity, so it keeps only
# a small reserve instead of the platform's quarter.
set_global_routing_layer_adjustment M6 0.05
