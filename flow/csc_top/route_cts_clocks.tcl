# ============================================================================
# route_cts_clocks.tcl : top clock wires on M5, staging clocks set aside
# ============================================================================

# Clock wires are routed on M4 to M7, and M5's values are close to theirs
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source $::env(FLOW_DIR)/signal_wires.tcl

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

# ============================================================================
# Clock trunk
# ============================================================================
# The clock enters at the middle of the south edge, but every partition pin
# and nearly every top register lies in or beside the middle band, about
# 190 um north. A root buffer at the pin drives one M7 trunk over banks 3
# and 2 to a hub buffer in the band's south logic row under the directory's
# middle, and the tree is built from the hub. Left to itself, the tree
# builder started its own tree at the pin and reached the partition pins
# through 16 levels.
set dbu        [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set port_net   [$clock_port getNet]
lassign [lrange [$clock_port getFirstPinLocation] 1 2] pin_x pin_y
set directory  [[$block findInst u_dir] getBBox]
set hub_x      [expr {([$directory xMin] + [$directory xMax]) / 2}]
set hub_y      [expr {[$directory yMin] - round(6.0 * $dbu)}]
set trunk_cell [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
if {$trunk_cell eq "NULL"} {
  error "no clock trunk cell $::env(CLOCK_TRUNK_CELL)"
}

set root  [odb::dbInst_create $block $trunk_cell clock_trunk_root]
set hub   [odb::dbInst_create $block $trunk_cell clock_hub]
set trunk [odb::dbNet_create $block clock_trunk]
set tree  [odb::dbNet_create $block clock_hub_net]
$trunk setSigType CLOCK
$tree  setSigType CLOCK

foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk
[$hub findITerm A]  connect $trunk
[$hub findITerm Y]  connect $tree

# The clock mux's clk input, which clocks the register block in shift mode,
# takes clk from the trunk's end, as the divider does. As a sink of the hub's
# tree it came at the tree's full latency, the register tree then added its
# own, and shift mode padded every AXI4-Lite input by about 700 ps of hold
# buffers.
set mux_inputs 0
foreach iterm [$tree getITerms] {
  if {[[$iterm getInst] getName] eq "u_clock_mux.u_mux"} {
    $iterm disconnect
    $iterm connect $trunk
    incr mux_inputs
  }
}
if {$mux_inputs != 1} {
  error "expected one clock mux input on clk, found $mux_inputs"
}

$root setLocation [expr {round($pin_x)}] [expr {round($pin_y + 2.0 * $dbu)}]
$hub  setLocation $hub_x $hub_y
foreach inst [list $root $hub] {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

global_connect
detailed_placement
puts [format "Clock trunk: root at (%.1f, %.1f), hub at (%.1f, %.1f)" \
        [expr {[lindex [$root getLocation] 0] / double($dbu)}] [expr {[lindex [$root getLocation] 1] / double($dbu)}] \
        [expr {[lindex [$hub getLocation] 0] / double($dbu)}] [expr {[lindex [$hub getLocation] 1] / double($dbu)}]]

# The tree is built from the hub's net and from the register clock, which
# leaves the clock mux
set register_clock ""
foreach iterm [[$block findInst u_clock_mux.u_mux] getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set register_clock [[$iterm getNet] getName]
  }
}
if {$register_clock eq ""} {
  error "no register clock net at the clock mux output"
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {clock_hub_net $register_clock}"
puts "Tree roots: clock_hub_net $register_clock"
