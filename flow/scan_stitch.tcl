# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# The scan flip-flops are cut by location into SCAN_CHAINS chains of equal
# length, chain 0 the southernmost, and each chain is ordered in a
# serpentine over bands of rows. It runs from scan_in[k] through SI and QN
# (which inverts) to a new buffer that drives scan_out[k].

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band   [expr {round(5.4 * $dbu)}]
set core   [$block getCoreArea]
set middle_x [expr {[[$block getDieArea] xMax] / 2}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set term [$inst findITerm $pin]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $term connect $net
  }
  return $net
}

# Scan flip-flops, south to north, cut into chains of equal length
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 1 [lsort -index 2 $flops]]
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: $count scan flip-flops for $chains chains"
}

# A chain's serpentine starts in the band nearest its scan_in pin, on the
# pin's side, and runs away from the pin
proc serpentine {flops pin band middle_x} {
  lassign $pin pin_x pin_y
  set low  [lindex $flops 0 1]
  set high [lindex $flops end 1]
  set downward [expr {abs($high - $pin_y) < abs($low - $pin_y)}]
  set from_east [expr {$pin_x > $middle_x}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set row [expr {$downward ? ($high - $y) / $band : ($y - $low) / $band}]
    set east_first [expr {($row % 2 == 0) == $from_east}]
    lappend keyed [list $row [expr {$east_first ? -$x : $x}] {*}$flop]
  }
  lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lrange $flop 2 end }
}

# Flip-flops in a fence are stitched as one run after the others of their
# chain, so that the chain enters and leaves each fence once. A chain that
# wove in and out of a narrow fence left nets from fenced outputs to buffers
# that could only stand outside it.
proc fenced_order {flops pin band middle_x} {
  set groups [dict create]
  foreach flop $flops {
    set group [[lindex $flop 3] getGroup]
    set name  [expr {$group eq "NULL" ? "" : [$group getName]}]
    dict lappend groups $name $flop
  }
  set order {}
  foreach name [lsort [dict keys $groups]] {
    lappend order {*}[serpentine [dict get $groups $name] $pin $band $middle_x]
  }
  return $order
}

# Chains
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [$in_term getBBox]
  set order   [fenced_order [lrange $flops $first $last] [list [$pin_box xMin] [$pin_box yMin]] $band $middle_x]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 3]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block $inst QN]
  }

  # A buffer of its own drives the port from the chain end
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old_net  [$out_term getNet]
  $out_term disconnect
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $out_term connect $out_net

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set pin_box [$out_term getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Remove the constant and buffers that only the port read
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set source [[lindex [$old_net getITerms] 0] getInst]
    switch -glob [[$source getMaster] getName] {
      BUF*    { set next_net [[$source findITerm A] getNet] }
      TIE*    { set next_net NULL }
      default { break }
    }
    odb::dbInst_destroy $source
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }

  puts "Scan: chain $chain holds [expr {$last - $first + 1}] flip-flops"
}
