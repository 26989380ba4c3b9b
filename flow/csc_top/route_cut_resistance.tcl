# ============================================================================
# route_cut_resistance.tcl : via resistances for the top's extraction
# ============================================================================

# The technology LEF gives the cut layers no resistance, so an extraction
# from the LEF and DEF would take every via as 0 ohm. Each cut layer gets the
# platform's via resistance (its set_layer_rc -via lines, in kilohms), as in
# sign-off's extraction.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set channel [open $platform_dir/setRC.tcl]
set cut_layers 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cut_layers
  }
}
close $channel
if {$cut_layers == 0} {
  error "no via resistance found in $platform_dir/setRC.tcl"
}
