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

# Port flip-flops by the die edge nearest their pin; clock, scan and mode
# pins have none
set die [$block getDieArea]
set edges {west east south north}
set members [dict create]
foreach edge $edges {
  dict set members $edge {}
}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net  [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk|scan_|test_mode)} $name]} {
    continue
  }
  set box [$term getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    west  [expr {$x - [$die xMin]}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}] \
    east  [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {[$term getIoType] eq "OUTPUT"} {
    set flops [output_flops $net 2]
  } else {
    set flops [input_flops $net 2]
  }
  dict lappend members $edge {*}$flops
}

# A flip-flop that two edges reach stays in the first edge's fence of the list
set taken {}
foreach edge $edges {
  set flops {}
  foreach inst [lsort -unique [dict get $members $edge]] {
    if {$inst ni $taken} {
      lappend flops $inst
      lappend taken $inst
    }
  }
  dict set members $edge $flops
}

# One fence per edge, a band as deep as half density needs
set density 0.5
set core_width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
dict for {edge flops} $members {
  if {![llength $flops]} {
    continue
  }
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set length [expr {$edge in {west east} ? $core_height : $core_width}]
  set depth  [expr {max(3.0, $area / $density / $length)}]
  if {$edge in {west east}} {
    set depth [expr {round($depth * $dbu / 54.0) * 54}]
  } else {
    set depth [expr {round($depth * $dbu / 270.0) * 270}]
  }

  # South and north bands run between the west and east bands
  set low  [$core xMin]
  set high [$core xMax]
  if {[set west [$block findRegion west_port_registers]] ne "NULL"} {
    set low [[lindex [$west getBoundaries] 0] xMax]
  }
  if {[set east [$block findRegion east_port_registers]] ne "NULL"} {
    set high [[lindex [$east getBoundaries] 0] xMin]
  }
  switch $edge {
    west  { set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $depth}] [$core yMax]] }
    east  { set box [list [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]] }
    south { set box [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]] }
    north { set box [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]] }
  }
  set region [odb::dbRegion_create $block ${edge}_port_registers]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${edge}_port_registers]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "Fence: %d port flip-flops on the %s edge in a band of %.2f um" \
          [llength $flops] $edge [expr {$depth / double($dbu)}]]
}
