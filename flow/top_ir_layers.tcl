# ============================================================================
# top_ir_layers.tcl : supply grid layer resistances of the top's drop check
# ============================================================================

# The platform gives M8 and M9 no resistance. Its extraction rules give
# 8.447 and 8.895 ohm/um at their 40 nm minimum width, which is 0.338 and
# 0.356 ohm per square.
foreach {name ohms} {M8 0.3379 M9 0.3558} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0} {
    $layer setResistance $ohms
  }
}

# Highest routing layer of the supply nets
set top_level 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}

# A layer or cut of the grid without a resistance stops the check, rather
# than leaving the value to the solver.
set level 0
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING { set level [$layer getRoutingLevel] }
    CUT {
      if {$level < 1 || $level >= $top_level} {
        continue
      }
    }
    default { continue }
  }
  if {$level > $top_level} {
    break
  }
  if {[$layer getResistance] <= 0} {
    puts "top-ir: layer [$layer getName] has no resistance"
    exit 1
  }
  set unit [expr {[$layer getType] eq "CUT" ? "ohm a cut" : "ohm per square"}]
  puts "top-ir layer [$layer getName] [format %.4f [$layer getResistance]] $unit"
}
