# ============================================================================
# port_references.tcl : the top's port budgets from each corner's register
# ============================================================================

# The constraints count the port budgets from the register nearest the mean
# clock arrival, one register for both corners of a session. Sign-off reads
# one corner a session, so setup counts from the register nearest the slow
# corner's mean and hold from the fast one's; these procedures set the port
# delays again from those registers, of clk and of clk_reg, in the mode
# whose constraints were read last.

proc corner_references {} {
  set nearest [dict create]
  foreach clock {clk clk_reg} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set mean [::clock_arrival::mean $pins]
      set ranked {}
      dict for {pin time} $pins {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin]]
      }
      dict set nearest $clock $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
      dict set nearest $clock mean_$corner $mean
    }
  }
  return $nearest
}

proc top_corner_references {} {
  set nearest [corner_references]
  set written [file join $::env(RESULTS_DIR) eco_port_delays.sdc]
  write_sdc $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay .* -(max|min) } $line -> kind bound]} continue
    if {![regexp {\-reference_pin } $line]} continue
    if {![regexp {\-clock \[get_clocks \{?([A-Za-z_]+)\}?\]} $line -> clock]} continue
    if {![dict exists $nearest $clock]} {
      error "port delay on an unknown clock: $line"
    }
    set corner [expr {$bound eq "max" ? "slow" : "fast"}]
    regsub { -add_delay} $line {} line
    regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin \[get_pins \{[dict get $nearest $clock $corner]\}\]" line
    eval $line
    incr count
  }
  if {$count == 0} {
    error "no port delay with a reference register was found in $written"
  }
  puts [format "Port delays from each corner's reference register: %d, setup %.1f ps, hold %.1f ps" $count \
          [sta::worst_slack -max] [sta::worst_slack -min]]
}

