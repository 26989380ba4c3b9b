# ============================================================================
# floorplan.tcl : directory pins and port register fences
# ============================================================================

# The fences follow the pins' edges, so both are placed in the floorplan step.

set here [file dirname [info script]]
source $here/pins.tcl
source $here/../port_fences.tcl
