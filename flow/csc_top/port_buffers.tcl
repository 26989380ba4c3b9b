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
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

buffer_ports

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
  if {$group ne "NULL"} {
    $group addInst $inst
    incr joined
  } else {
    incr free
  }
}
puts "Port buffers: $joined in fences, $free free"
