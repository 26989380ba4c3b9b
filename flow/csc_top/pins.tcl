# ============================================================================
# pins.tcl : top pin placement by edge and interface
# ============================================================================

# Lookups enter on the west edge at their bank's height and responses leave
# on the east edge at theirs. The fill link enters on the west edge and the
# memory link leaves on the east edge, both at the middle band's height.
# AXI4-Lite and csr_phase use the north edge, and clock, resets and scan the
# middle of the south edge.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

proc bank_span {stage} {
  set inst [[ord::get_db_block] findInst u_bank$stage]
  set box  [$inst getBBox]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# Clock at the middle of the south edge
set middle [expr {$width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# South: resets, test and scan beside the clock
set_io_pin_constraint -region [format "bottom:%.1f-%.1f" [expr {$middle - 20}] [expr {$middle + 20}]] \
  -pin_names [port_names {rst_n s_axi_aresetn test_mode scan_*}]

# West and east: each bank's lookups and responses at its height
foreach stage {0 1 2 3} {
  lassign [bank_span $stage] low high
  set_io_pin_constraint -region [format "left:%.1f-%.1f" $low $high]  -pin_names [port_names lk${stage}_*]
  set_io_pin_constraint -region [format "right:%.1f-%.1f" $low $high] -pin_names [port_names rsp${stage}_*]
}

# West and east: the fill and memory links between banks 1 and 2
lassign [bank_span 2] - band_low
lassign [bank_span 1] band_high -
set_io_pin_constraint -region [format "left:%.1f-%.1f" $band_low $band_high]  -pin_names [port_names fill_*]
set_io_pin_constraint -region [format "right:%.1f-%.1f" $band_low $band_high] -pin_names [port_names mem_*]

# North: AXI4-Lite and the register clock phase, west of the directory's
# column, so that their wires run on M7 over banks 0 and 1 straight to the
# register block in the band beside the directory
set directory  [[ord::get_db_block] findInst u_dir]
set north_end  [expr {[[$directory getBBox] xMin] / double($dbu)}]
set north_pins [lsearch -all -inline -not -exact [port_names {s_axi_* csr_phase}] s_axi_aresetn]
set_io_pin_constraint -region [format "top:%.1f-%.1f" 10.0 $north_end] -pin_names $north_pins

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
