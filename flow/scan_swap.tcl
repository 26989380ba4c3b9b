# ============================================================================
# scan_swap.tcl : replace plain flip-flops by scan flip-flops
# ============================================================================

# Each DFFHQNx1-3 becomes the SDFH of the same drive and threshold, with its
# scan enable on scan_en. The scan inputs stay open until the chains are
# stitched after global placement. Flip-flops with an asynchronous reset
# have no scan twin and stay out of the chains. A fenced flip-flop stays in
# its fence.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # Keep the connections, then rebuild the instance under its own name
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set status    [$inst getPlacementStatus]
  set location  [$inst getLocation]
  set group     [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "Scan: $swapped flip-flops swapped to SDFH"
