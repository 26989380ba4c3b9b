# ============================================================================
# route_cts_clocks.tcl : top clock wires on M5, staging clocks set aside
# ============================================================================

# Clock wires are routed on M4 to M7, and M5's values are close to theirs
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Router settings of the top, from the tools' folder (ROUTER_SETTINGS_TCL)
if {![info exists ::env(ROUTER_SETTINGS_TCL)] || ![file exists $::env(ROUTER_SETTINGS_TCL)]} {
  error "ROUTER_SETTINGS_TCL names no file: the top's router settings are missing"
}
source $::env(ROUTER_SETTINGS_TCL)

# Staging SRAM clock pins off the clock net
# The tree builder would give the staging SRAMs a macro tree of their own,
# clocked well before the flip-flops, so they are hung on the register tree
# once it is built. The partition clock pins stay on the net: the tree
# builder reads each partition's internal latency from its view's clock tree
# arcs and clocks the pin that much earlier than the flip-flops.
set block [ord::get_db_block]
set ::staging_clock_pins {}
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    lappend ::staging_clock_pins $iterm
  }
}
foreach iterm $::staging_clock_pins {
  puts "SRAM clock pin set aside: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
}
if {[llength $::staging_clock_pins] != 2} {
  error "expected two staging SRAM clock pins on $::env(CLOCK_PORT), found [llength $::staging_clock_pins]"
}

# Port register fences opened to the tree
# The response strip lies between the directory and the east edge, which no
# clock buffer outside it can reach without a long way round the directory.
# With the fences open while the tree is built, its worst clock slew at the
# strip fell from 436 to 167 ps. They are closed again after the tree
# (route_cts_repair.tcl), and the leaf buffers of fenced flip-flops join them.
set ::fence_regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} continue
  lappend ::fence_regions $region
  $region setRegionType INCLUSIVE
}
puts "Fences opened to the tree: [llength $::fence_regions]"
