# ============================================================================
# floorplan.tcl : top partitions, macros, pins and fences
# ============================================================================

# The pin regions and the fence follow the partitions, so all of them are
# placed in the floorplan step, in this order.

set here [file dirname [info script]]
source $here/macros.tcl
source $here/pins.tcl
source $here/fences.tcl
