# ============================================================================
# route_final_layers.tcl : M8 and M9 resistance for the supply analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, so the final report's supply
# analysis stops on the top's mesh there. The values are the extraction
# rules' sheet resistances of the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
