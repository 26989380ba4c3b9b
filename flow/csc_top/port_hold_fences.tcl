# ============================================================================
# port_hold_fences.tcl : port hold buffers into the fences beside their pins
# ============================================================================

# The fences are the regions in ::fence_regions. Without legalize the caller
# legalizes, as the routed ECO does with its unchanged cells locked.
proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  expr {$dx + $dy}
}

proc port_hold_buffers_into_fences {{legalize 1}} {
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [lrange [$bterm getFirstPinLocation] 1 2] pin_x pin_y

    set fence ""
    set nearest $reach
    foreach region $::fence_regions {
      foreach box [$region getBoundaries] {
        set distance [box_distance $box $pin_x $pin_y]
        if {$distance <= $nearest} {
          set fence     [lindex [$region getGroups] 0]
          set fence_box $box
          set nearest   $distance
        }
      }
    }
    if {$fence eq ""} continue

    set visited {}
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set port_buffer [expr {[$inst getGroup] eq $fence && [string match BUF* [[$inst getMaster] getName]]}]
        if {!([string match hold* [$inst getName]] || $port_buffer)} continue
        if {[dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        if {[$inst getGroup] eq "NULL"} {
          $fence addInst $inst
          $inst setLocation [expr {([$fence_box xMin] + [$fence_box xMax]) / 2}] \
                            [expr {min(max($pin_y, [$fence_box yMin]), [$fence_box yMax])}]
          incr moved
        }
        set next [[$inst findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]] getNet]
      }
      set net $next
    }
  }
  if {$legalize} {
    detailed_placement
  }
  puts "Port hold buffers moved into fences: $moved"
}
