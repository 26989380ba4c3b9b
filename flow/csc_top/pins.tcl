# ============================================================================
# pins.tcl : top pin placement by edge and interface
# ============================================================================

# Lookups enter on the west edge at their bank's height and the fill link on
# the north part of the west edge. The memory link leaves on the north part
# of the east edge beside the staging macros, the responses south of it in
# stage order. AXI4-Lite and csr_phase use the north edge over the band, and
# clock, resets and scan the middle of the south edge.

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

# West: lookups at their bank's height, fill link on the north 35 um
foreach stage {0 1 2 3} {
  lassign [bank_span $stage] low high
  set_io_pin_constraint -region [format "left:%.1f-%.1f" $low $high] -pin_names [port_names lk${stage}_*]
}
set_io_pin_constraint -region [format "left:%.1f-%.1f" [expr {$height - 35}] $height] -pin_names [port_names fill_*]

# East: memory link north of the directory, responses below in stage order
set directory     [[ord::get_db_block] findInst u_dir]
set memory_low    [expr {[[$directory getBBox] yMax] / double($dbu)}]
set_io_pin_constraint -region [format "right:%.1f-%.1f" $memory_low $height] -pin_names [port_names mem_*]
set response_span [expr {($memory_low - 5.0) / 4}]
foreach stage {0 1 2 3} {
  set high [expr {$memory_low - $stage * $response_span}]
  set low  [expr {$high - $response_span}]
  set_io_pin_constraint -region [format "right:%.1f-%.1f" $low $high] -pin_names [port_names rsp${stage}_*]
}

# North: AXI4-Lite and the register clock phase over the band
set band_east [expr {[[[[ord::get_db_block] findInst u_bank0] getBBox] xMax] / double($dbu)}]
set north_pins [lsearch -all -inline -not -exact [port_names {s_axi_* csr_phase}] s_axi_aresetn]
set_io_pin_constraint -region [format "top:0-%.1f" $band_east] -pin_names $north_pins

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
