# ============================================================================
# top_ir.tcl : static drop of the top with partitions loaded at their pins
# ============================================================================

# Each partition instance is taken out of a scratch copy of the routed top.
# Its supply pins stay behind as plain stripes of the top's supply nets, and
# its power is drawn evenly along them by small load cells, because the
# partition's cells draw their current along the whole length of those
# straps. The partition's own grid, between its pins and its cells, is left
# to its own sign-off. The database is never written back.

set out_dir    $::env(TOP_IR_OUT)
set load_pitch $::env(TOP_IR_LOAD_PITCH)
source $out_dir/inputs.tcl

read_db $::env(TOP_IR_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Layer resistance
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

# ============================================================================
# Partition pins
# ============================================================================
set partitions {}
foreach inst [$block getInsts] {
  if {[dict exists $partition_power [[$inst getMaster] getName]]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  puts "top-ir: no partition instance of [dict keys $partition_power]"
  exit 1
}

# Supply shapes in die coordinates, per instance and rail
set shapes {}
set strap_width {}
foreach inst $partitions {
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      puts "top-ir: [$inst getName]/[$mterm getName] is not on VDD or VSS"
      exit 1
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set box [$geometry getBox]
        $transform apply $box
        set layer_name [$layer getName]
        dict lappend shapes [$inst getName] [list [$net getName] $layer_name \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set width [expr {min([$box dx], [$box dy])}]
        if {![dict exists $strap_width $layer_name] || $width < [dict get $strap_width $layer_name]} {
          dict set strap_width $layer_name $width
        }
      }
    }
  }
  if {![dict exists $shapes [$inst getName]]} {
    puts "top-ir: [$inst getName] has no supply pin shapes"
    exit 1
  }
}

# ============================================================================
# Load cells
# ============================================================================
# One square cell a rail and layer, as wide as the narrowest strap, with a
# single supply pin
set lef_file $out_dir/load_cells.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
dict for {layer_name width} $strap_width {
  set side [expr {double($width) / $dbu}]
  foreach {net_name use} {VDD POWER VSS GROUND} {
    puts $lef "MACRO top_ir_load_${net_name}_$layer_name"
    puts $lef "  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
    puts $lef "      LAYER $layer_name ;\n        RECT 0 0 $side $side ;"
    puts $lef "    END\n  END $net_name\nEND top_ir_load_${net_name}_$layer_name\n"
  }
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $lef_file

# ============================================================================
# Partitions replaced by their pins and loads
# ============================================================================
set loads_file [open $out_dir/loads.txt w]
set load_power {}
foreach inst $partitions {
  set inst_name [$inst getName]
  set level     [[$inst getMaster] getName]
  # The nets between partitions are dont_touch from the top's placement on,
  # which forbids disconnecting the instance; this session only reads the
  # grid and writes nothing back
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst

  # Pins as stripes of the top's nets
  set length {VDD 0 VSS 0}
  foreach shape [dict get $shapes $inst_name] {
    lassign $shape net_name layer_name x0 y0 x1 y1
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
    dict incr length $net_name [expr {max($x1 - $x0, $y1 - $y0)}]
  }

  # Loads evenly along every strap, each with its length's share of power
  set power [dict get $partition_power $level]
  foreach net_name {VDD VSS} {
    set count 0
    foreach shape [dict get $shapes $inst_name] {
      lassign $shape rail layer_name x0 y0 x1 y1
      if {$rail ne $net_name} {
        continue
      }
      set master [[ord::get_db] findMaster top_ir_load_${net_name}_$layer_name]
      set side   [dict get $strap_width $layer_name]
      set along  [expr {$x1 - $x0 >= $y1 - $y0}]
      set span   [expr {$along ? $x1 - $x0 : $y1 - $y0}]
      set pieces [expr {max(1, round(double($span) / $dbu / $load_pitch))}]
      set share  [expr {$power * $span / $pieces / [dict get $length $net_name]}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set middle [expr {round(($piece + 0.5) * $span / $pieces)}]
        if {$along} {
          set x [expr {$x0 + $middle - $side / 2}]
          set y [expr {($y0 + $y1) / 2 - $side / 2}]
        } else {
          set x [expr {($x0 + $x1) / 2 - $side / 2}]
          set y [expr {$y0 + $middle - $side / 2}]
        }
        set name top_ir_load_${inst_name}_${net_name}_$count
        set load [odb::dbInst_create $block $master $name]
        $load setLocation $x $y
        $load setPlacementStatus FIRM
        [$load findITerm $net_name] connect [$block findNet $net_name]
        dict set load_power $name $share
        incr count
      }
    }
    puts $loads_file "load $inst_name $level $net_name $count"
    puts "top-ir $inst_name ($level): $count loads on $net_name, [format %.3f [expr {$power * 1000}]] mW"
  }
}
close $loads_file

# ============================================================================
# Cell power
# ============================================================================
# Every instance of the top's power run. The macros take at least the power
# that the specification counts them at (section 11).
set listed {}
set missing 0
set total 0.0
set power_file [open $cell_power_file]
gets $power_file header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] 5] ne "total_w"} {
  puts "top-ir: $cell_power_file has no instance and total_w columns"
  exit 1
}
while {[gets $power_file line] >= 0} {
  set fields [split $line "\t"]
  lassign $fields name master
  set power [lindex $fields 5]
  if {[llength $fields] != 6 || ![string is double -strict $power]} {
    puts "top-ir: unreadable power line: $line"
    exit 1
  }
  dict set listed $name 1
  if {[dict exists $partition_power $master]} {
    continue
  }
  if {[$block findInst $name] eq "NULL"} {
    incr missing
    continue
  }
  if {[dict exists $macro_power $master]} {
    set power [expr {max($power, [dict get $macro_power $master])}]
  }
  if {$power > 0} {
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
  }
}
close $power_file

# The power run names instances without the layout's escapes.
set unlisted 0
foreach inst [$block getInsts] {
  set name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
  if {![dict exists $listed $name] && ![dict exists $load_power $name]} {
    incr unlisted
  }
}
if {$missing > 0 || $unlisted > 0} {
  puts "top-ir: the power run and the layout differ: $missing listed instances not placed, $unlisted placed not listed"
  exit 1
}
puts "top-ir top cells: [dict size $listed] listed, [format %.3f [expr {$total * 1000}]] mW"

dict for {name power} $load_power {
  set_pdnsim_inst_power -inst $name -power $power
}

# ============================================================================
# Solution
# ============================================================================
# The top has no supply ports, so the grid is checked without terminals.
foreach {net_name volts} [list VDD $supply_voltage VSS 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  if {![check_power_grid -net $net_name -dont_require_terminals]} {
    puts "top-ir: $net_name has shapes that no wire or via joins"
    exit 1
  }
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc \
    -voltage_file $out_dir/$net_name.voltage.csv
}
puts "top-ir solved"
