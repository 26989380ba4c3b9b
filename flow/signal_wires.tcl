# ============================================================================
# signal_wires.tcl : signal wire estimate of a level's own layer
# ============================================================================

if {[info exists ::env(SIGNAL_WIRE_LAYER)]} {
  set_wire_rc -signal -layer $::env(SIGNAL_WIRE_LAYER)
}
