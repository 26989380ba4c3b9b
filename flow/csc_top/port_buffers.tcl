# ============================================================================
# port_buffers.tcl : top port buffers inside the port-register fences
# ============================================================================

# Every port gets a buffer, and a buffer that meets a fenced gate joins that
# gate's fence, since nothing outside a fence may be placed in it. The flow's
# own port buffering is off, because it runs after this hook would. Timed
# global placement starts by removing every buffer that is not dont_touch,
# and had taken all 2,256 port buffers out right after this hook, so that
# sign-off found 513 ports with no buffer on the routed top; the buffers are
# therefore dont_touch from here on.
source $::env(FLOW_DIR)/signal_wires.tcl

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# The fence whose box lies within 10 um of the port pin that the buffer
# meets, or NULL
proc fence_beside_pin {inst} {
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lassign [lrange [$bterm getFirstPinLocation] 1 2] pin_x pin_y
      set nearest $reach
      set found   NULL
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          set dx [expr {max([$box xMin] - $pin_x, 0, $pin_x - [$box xMax])}]
          set dy [expr {max([$box yMin] - $pin_y, 0, $pin_y - [$box yMax])}]
          if {$dx + $dy <= $nearest} {
            set nearest [expr {$dx + $dy}]
            set found   [lindex [$region getGroups] 0]
          }
        }
      }
      return $found
    }
  }
  return NULL
}

# Named cells: left to choose, the command takes the smallest buffer, the
# kit's HB1xp67, whose 23 fF limit the AXI4-Lite outputs broke on the
# stacked floorplan (read data registers in the middle band, about 200 um
# from their pins on the north edge: 31.8 fF and 529 ps of slew at SS).
buffer_ports -inputs  -buffer_cell BUFx2_ASAP7_75t_SL
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_SL

set joined 0
set free   0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  set group NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getGroup] ne "NULL"} {
        set group [$neighbour getGroup]
      }
    }
  }
  # A buffer between a pin and a partition meets no fenced gate; it joins
  # the fence beside its pin, since it can't be placed in the fenced strip
  # between them and was otherwise put up to 150 um away
  if {$group eq "NULL"} {
    set group [fence_beside_pin $inst]
  }
  if {$group ne "NULL"} {
    $group addInst $inst
    incr joined
  } else {
    incr free
  }
}
puts "Port buffers: $joined in fences, $free free"

# Nets from one partition straight to another (the banks' directory
# requests and updates, the directory's answers) run on M7 over the banks,
# and their drivers are the partitions' own output buffers (92 fF each).
# Repair had buffered them where only the channels beside the banks hold
# rows, and legalizing moved those buffers up to 90 um, to the die's north
# and south edges, so that the wire doubled back over a bank (slew up to
# 412 ps at a bank's pin against 320 ps). Such nets keep no repeater.
# Scan links between partitions stay free for hold repair.
set kept_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} continue
  set between 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock] || [string match scan* [[$iterm getMTerm] getName]]} {
      set between 0
      break
    }
  }
  if {$between} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "Nets between partitions kept without repeaters: $kept_nets"
