# ============================================================================
# port_fences.tcl : partition port registers fenced along their pin edges
# ============================================================================

# Every partition port is registered with at most one gate between pin and
# flip-flop, and the inside share of the period (161 ps after clock to
# output) leaves no time for wire. The flip-flops that a port reaches
# through at most two cells are therefore fenced into a band along the edge
# of that port's pin, one band per edge, sized for half density.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

proc is_flop {inst} {
  string match {DFF*} [[$inst getMaster] getName]
}

# Flip-flops behind an output, through at most two driving cells
proc output_flops {net depth} {
  set found {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return $found
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend found {*}[output_flops [$term getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Flip-flops in front of an input, through at most two cells
proc input_flops {net depth} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_flop $inst]} {
      if {[[$term getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[input_flops [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Port flip-flops by edge; clock, scan and mode pins have none
set members [dict create west {} east {}]
foreach term [$block getBTerms] {
  set name [$term getName]
  set net  [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk|scan_|test_mode)} $name]} {
    continue
  }
  set edge [expr {[[$term getBBox] xMin] < $middle ? "west" : "east"}]
  if {[$term getIoType] eq "OUTPUT"} {
    set flops [output_flops $net 2]
  } else {
    set flops [input_flops $net 2]
  }
  dict lappend members $edge {*}$flops
}

# A flip-flop that both edges reach stays in the west fence
set west_flops [lsort -unique [dict get $members west]]
dict set members west $west_flops
dict set members east [lmap inst [lsort -unique [dict get $members east]] {
  if {$inst in $west_flops} continue
  set inst
}]

# One fence per edge, as wide as half density needs
set density 0.5
dict for {edge flops} $members {
  if {![llength $flops]} {
    continue
  }
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
  set width  [expr {max(3.0, $area / $density / $height)}]
  set width  [expr {round($width * $dbu / 54.0) * 54}]

  if {$edge eq "west"} {
    set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]]
  } else {
    set box [list [expr {[$core xMax] - $width}] [$core yMin] [$core xMax] [$core yMax]]
  }
  set region [odb::dbRegion_create $block ${edge}_port_registers]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${edge}_port_registers]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "Fence: %d port flip-flops on the %s edge in a band of %.2f um" \
          [llength $flops] $edge [expr {$width / double($dbu)}]]
}
