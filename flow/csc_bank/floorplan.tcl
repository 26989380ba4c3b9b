# ============================================================================
# floorplan.tcl : stage bank pins and port register fences
# ============================================================================

# The fences follow the pins' edges, so both are placed in the floorplan step.

set here [file dirname [info script]]
source $here/pins.tcl
source $here/../port_fences.tcl

# The floorplan step repairs setup before any stage sets the cells to avoid,
# and its threshold swaps moved 8,970 flip-flops to RVT at d704903. The
# bank's list is set here, ahead of that repair.
set_dont_use $::env(DONT_USE_CELLS)
