# ============================================================================
# port_sizing.tcl : cell sizing on setup misses within the hold margin
# ============================================================================

# The port inputs have a window of a few ps between setup at SS and hold at
# FF, and hold repair pads them against estimated wires. Every logic cell on
# the worst path of a setup miss takes the cell of its kind that meets setup
# behind it with the most hold slack, or else leaves the most setup slack,
# while hold behind it keeps the margin at both corners. The slacks are
# those of its output, so that every endpoint behind it counts. Port
# buffers are kept from repair, and are sized here too.

# Kind of a cell: its function, without drive and threshold
proc cell_kind {cell} {
  regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $cell {} kind
  return $kind
}

# Cells of one kind; with same_size, those that differ in threshold only
proc kind_cells {cell same_size} {
  set kind [cell_kind $cell]
  regsub {_ASAP7_75t_(L|R|SL)$} $cell {} size
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    if {[cell_kind $name] ne $kind || [string match *xp* $name] || [string match *x1p* $name]} continue
    if {$same_size && ![string match ${size}_ASAP7_75t_* $name]} continue
    if {$name ni $found} {
      lappend found $name
    }
  }
  return $found
}

proc setup_misses {} {
  find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0
}

# Logic cells on the worst path of every miss, from start to end
proc miss_cells {misses} {
  set found {}
  foreach end $misses {
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin]} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_name $inst] eq ""} continue
      set name [get_name $inst]
      if {![regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_property $inst ref_name]] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

proc size_on_misses {margin same_size} {
  set block [ord::get_db_block]
  set changed 0
  foreach pass {1 2} {
    set misses [setup_misses]
    if {![llength $misses]} break
    foreach name [miss_cells $misses] {
      set inst       [$block findInst $name]
      set output     [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
      set original   [get_property [get_cells $name] ref_name]
      set best       $original
      set best_setup [get_property $output slack_max]
      set best_hold  [get_property $output slack_min]
      set kept       [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach cell [kind_cells $original $same_size] {
        replace_cell $name $cell
        set setup [get_property $output slack_max]
        set hold  [get_property $output slack_min]
        if {$hold < $margin} continue
        if {($setup >= 0 && ($best_setup < 0 || $hold > $best_hold)) || ($best_setup < 0 && $setup > $best_setup)} {
          set best       $cell
          set best_setup $setup
          set best_hold  $hold
        }
      }
      replace_cell $name $best
      $inst setDoNotTouch $kept
      if {$best ne $original} {
        incr changed
      }
    }
    puts [format "Sizing pass %d: %d misses, setup %.1f ps, hold %.1f ps" $pass [llength $misses] \
            [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  return $changed
}

# Hold misses: each logic cell on the worst hold path takes the cell of its
# kind with the most hold slack behind it that keeps setup at the floor, or
# no worse where it is below the floor already
proc size_on_hold_misses {margin same_size setup_floor} {
  set block [ord::get_db_block]
  set changed 0
  set misses [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
  foreach name [miss_cells $misses] {
    set inst       [$block findInst $name]
    set output     [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    set original   [get_property [get_cells $name] ref_name]
    set best       $original
    set best_hold  [get_property $output slack_min]
    set floor      [expr {min($setup_floor, [get_property $output slack_max])}]
    set kept       [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach cell [kind_cells $original $same_size] {
      replace_cell $name $cell
      set setup [get_property $output slack_max]
      set hold  [get_property $output slack_min]
      if {$setup >= $floor && $hold > $best_hold} {
        set best      $cell
        set best_hold $hold
      }
    }
    replace_cell $name $best
    $inst setDoNotTouch $kept
    if {$best ne $original} {
      incr changed
    }
  }
  puts [format "Hold sizing: %d misses, setup %.1f ps, hold %.1f ps" [llength $misses] \
          [sta::worst_slack -max] [sta::worst_slack -min]]
  return $changed
}

# Delay of a buffer and the worst hold slack through it, at one corner
proc hold_through {buffer corner} {
  with_output_to_variable text {
    report_checks -path_delay min -corner $corner -through [get_pins $buffer/Y] -fields {input_pins} -digits 3
  }
  if {![regexp -line "^\\s+(\\S+)\\s+\\S+ \[v^\] $buffer/Y \\(" $text -> delay] ||
      ![regexp -line {^\s+(\S+)\s+slack} $text -> slack]} {
    error "no hold path through $buffer at $corner"
  }
  list $slack $delay
}

# Hold buffers on setup misses are taken out where hold behind them keeps the
# floor at every corner without them, with ports_only those right at an input
# port. The buffer tools keep every buffer on a port net, so the loads are
# moved by hand.
proc remove_port_hold_buffers {floor {ports_only 1}} {
  set block [ord::get_db_block]
  set candidates {}
  foreach end [setup_misses] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_name $inst]
      if {[string match hold* $name] && $name ni $candidates} {
        lappend candidates $name
      }
    }
  }

  set removed 0
  foreach name $candidates {
    set buffer [$block findInst $name]
    set input  [[$buffer findITerm A] getNet]
    if {$ports_only && ![llength [$input getBTerms]]} continue
    set keep 0
    foreach corner $::env(CORNERS) {
      lassign [hold_through $name $corner] slack delay
      if {$slack - $delay < $floor} {
        set keep 1
      }
    }
    if {$keep} continue

    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load eq $buffer} continue
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  puts [format "Port hold buffers removed: %d of %d, setup %.1f ps, hold %.1f ps" $removed [llength $candidates] \
          [sta::worst_slack -max] [sta::worst_slack -min]]
  return $removed
}

# ============================================================================
# Port references of each corner
# ============================================================================
# Sign-off times each corner in a session of its own, where the port delays
# count from the register nearest that corner's mean clock arrival. With both
# corners loaded the constraints pick one register for both, and the port
# windows read 1 to 3 ps off. Setup delays therefore count from the slow
# corner's register and hold delays from the fast corner's.
proc corner_references {clock} {
  set nearest [dict create]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set ranked {}
    dict for {pin time} $pins {
      lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin]]
    }
    dict set nearest $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  }

  set written [file join $::env(RESULTS_DIR) eco_port_delays.sdc]
  write_sdc $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay .* -(max|min) } $line -> kind bound]} continue
    set corner [expr {$bound eq "max" ? "slow" : "fast"}]
    regsub { -add_delay} $line {} line
    regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line \
      "-reference_pin \[get_pins \{[dict get $nearest $corner]\}\]" line
    eval $line
  }
  return $nearest
}

# ============================================================================
# Later capture clocks
# ============================================================================
# A register on a setup miss that has hold to spare at every corner is
# clocked later, from a buffer of its own on its leaf net. The slot
# registers of the update queue have 550 ps of setup slack behind them, so
# only the hold of their own inputs limits the shift. A BUFx3 in SLVT moved
# the edge by 9 to 13 ps at SS and took up to 17 ps of hold at SS and 11 ps
# at FF, hence the spare asked for.
proc delay_capture_clocks {cell hold_spare} {
  set groups [dict create]
  foreach end [setup_misses] {
    set data [$end pin]
    set register [$data instance]
    if {$register eq "NULL"} continue
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {![llength $clock_pin]} continue
    set spare 1
    dict for {corner floor} $hold_spare {
      set path [lindex [find_timing_paths -path_delay min -to $data -corner $corner] 0]
      if {[$path slack] * 1e12 < $floor} {
        set spare 0
      }
    }
    if {$spare} {
      dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
  }

  set count 0
  dict for {net pins} $groups {
    insert_buffer -load_pins $pins -buffer_cell $cell \
      -buffer_name capture_clock_buffer_$count -net_name capture_clock_net_$count
    incr count [llength $pins]
  }
  puts [format "Later capture clocks: %d registers on %d leaf nets, setup %.1f ps, hold %.1f ps" $count \
          [dict size $groups] [sta::worst_slack -max] [sta::worst_slack -min]]
  return $count
}
