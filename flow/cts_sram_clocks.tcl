# ============================================================================
# cts_sram_clocks.tcl : clock wires on M5, SRAM clock pins set aside
# ============================================================================

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4
# to M6, and M5's values are close to what it gets.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a tree of their own, balanced by
# their insertion delay and apart from the flip-flops. They are hung on the
# register tree once it is built (cts_repair.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::sram_clock_pins $iterm
      }
    }
  }
}
foreach iterm $::sram_clock_pins {
  puts "SRAM clock pin set aside: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
}
