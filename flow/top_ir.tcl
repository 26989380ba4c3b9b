# ============================================================================
# top_ir.tcl : static drop of the top with partitions loaded at their pins
# ============================================================================

# Each partition instance is taken out of a scratch copy of the routed top.
# Its supply pins stay behind as plain stripes of the top's supply nets, and
# small load cells on them draw the power of the partition's cells nearest
# each one (scripts/top_ir.py places them). The partition's own grid, between
# its pins and its cells, is left to its own sign-off. The scratch layout is
# written as DEF and LEF for the second solver, and the database is never
# written back.

set out_dir $::env(TOP_IR_OUT)
source $out_dir/inputs.tcl

read_db $::env(TOP_IR_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Layer resistance
# ============================================================================
source [file join [file dirname [info script]] top_ir_layers.tcl]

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
# Loads of each level in the partition's own microns
set partition_loads {}
set handle [open $partition_loads_file]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 6} {
    puts "top-ir: unreadable load line: $line"
    exit 1
  }
  lassign $line level net_name layer_name x y watts
  dict lappend partition_loads $level [list $net_name $layer_name $x $y $watts]
}
close $handle

# Point of a partition in die coordinates, by the instance's orientation
proc die_point {transform x y} {
  lassign [$transform getOffset] offset_x offset_y
  switch [$transform getOrient] {
    R0    { set point [list $x $y] }
    MX    { set point [list $x [expr {-$y}]] }
    MY    { set point [list [expr {-$x}] $y] }
    R180  { set point [list [expr {-$x}] [expr {-$y}]] }
    default {
      puts "top-ir: partition orientation [$transform getOrient] is not handled"
      exit 1
    }
  }
  list [expr {[lindex $point 0] + $offset_x}] [expr {[lindex $point 1] + $offset_y}]
}

set loads_file [open $out_dir/loads.txt w]
set load_power {}
foreach inst $partitions {
  set inst_name [$inst getName]
  set level     [[$inst getMaster] getName]
  set transform [$inst getTransform]
  if {![dict exists $partition_loads $level]} {
    puts "top-ir: no loads of $level"
    exit 1
  }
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
  foreach shape [dict get $shapes $inst_name] {
    lassign $shape net_name layer_name x0 y0 x1 y1
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
  }

  # Loads, each on a copied pin shape of its rail
  set count {VDD 0 VSS 0}
  set power {VDD 0.0 VSS 0.0}
  foreach load_entry [dict get $partition_loads $level] {
    lassign $load_entry net_name layer_name x y watts
    lassign [die_point $transform [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] x y
    set on_pin 0
    foreach shape [dict get $shapes $inst_name] {
      lassign $shape rail layer x0 y0 x1 y1
      if {$rail eq $net_name && $layer eq $layer_name && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set on_pin 1
        break
      }
    }
    if {!$on_pin} {
      puts "top-ir: load of $inst_name on $net_name at ($x, $y) lies on none of its pins"
      exit 1
    }
    set master [[ord::get_db] findMaster top_ir_load_${net_name}_$layer_name]
    set side   [dict get $strap_width $layer_name]
    set name   top_ir_load_${inst_name}_${net_name}_[dict get $count $net_name]
    set load   [odb::dbInst_create $block $master $name]
    $load setLocation [expr {$x - $side / 2}] [expr {$y - $side / 2}]
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect [$block findNet $net_name]
    dict set load_power $name $watts
    dict incr count $net_name
    dict set power $net_name [expr {[dict get $power $net_name] + $watts}]
  }
  foreach net_name {VDD VSS} {
    puts $loads_file "load $inst_name $level $net_name [dict get $count $net_name]"
    puts "top-ir $inst_name ($level): [dict get $count $net_name] loads on $net_name,\
      [format %.3f [expr {[dict get $power $net_name] * 1000}]] mW"
  }
}
close $loads_file

# ============================================================================
# Cell power
# ============================================================================
# Every instance of the top's power run. A macro gets the figure that the
# specification counts it at (section 11) on top of its own, as sign-off's
# power run adds it.
set listed {}
set missing 0
set total 0.0
set power_list [open $out_dir/power.txt w]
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
    set power [expr {$power + [dict get $macro_power $master]}]
  }
  if {$power > 0} {
    set_pdnsim_inst_power -inst $name -power $power
    puts $power_list [list $name $power]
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

set rail_total [dict create VDD $total VSS $total]
dict for {name power} $load_power {
  set_pdnsim_inst_power -inst $name -power $power
  puts $power_list [list $name $power]
  set net_name [expr {[string match *_VDD_* $name] ? "VDD" : "VSS"}]
  dict set rail_total $net_name [expr {[dict get $rail_total $net_name] + $power}]
}
close $power_list
puts "top-ir router power: [format %.3f [expr {[dict get $rail_total VDD] * 1000}]] mW on VDD,\
  [format %.3f [expr {[dict get $rail_total VSS] * 1000}]] mW on VSS"

# Scratch layout for the second solver, which can't read this database
write_lef $out_dir/scratch.lef
write_def $out_dir/scratch.def

# ============================================================================
# Solution
# ============================================================================
# The top has no supply ports, so the grid is checked without terminals.
file mkdir $out_dir/router
foreach {net_name volts} [list VDD $supply_voltage VSS 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  if {![check_power_grid -net $net_name -dont_require_terminals]} {
    puts "top-ir: $net_name has shapes that no wire or via joins"
    exit 1
  }
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc \
    -voltage_file $out_dir/router/$net_name.voltage.csv
}
puts "top-ir router solved"
