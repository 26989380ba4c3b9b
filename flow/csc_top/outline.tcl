# ============================================================================
# outline.tcl : top outline from the partitions' sizes
# ============================================================================

# The stack sets the height: from the south, a margin, banks 3 and 2, the
# middle band, banks 1 and 0 and a margin, with a plain channel between
# every two of them. The band is the directory's height with a logic row
# above and below it, which carries the fill beat past the directory. The
# ratio then sets the width, which must hold the west margin, a bank and the
# east strip.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "outline: no master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

lassign [master_size csc_bank] bank_width bank_height
lassign [master_size csc_dir]  directory_width directory_height

set margin        5.0
set bank_channel  5.0
set logic_row     12.0
set east_strip    8.0
set core_margin   1.08
set ratio         1.5

set band_height  [expr {$directory_height + 2 * $logic_row}]
set stack_height [expr {2 * $margin + 4 * $bank_height + 4 * $bank_channel + $band_height}]
set row_width    [expr {$margin + $bank_width + 2.0 + $east_strip}]

set height [expr {ceil($stack_height / 0.27) * 0.27}]
set width  [expr {ceil($height / $ratio / 0.054) * 0.054}]
if {$width < $row_width} {
  error [format "outline: the ratio gives %.2f um of width, the bank row needs %.2f" $width $row_width]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
                        [expr {$width - $core_margin}] [expr {$height - $core_margin}]]

puts [format "Outline: bank %.2f x %.2f, directory %.2f x %.2f" $bank_width $bank_height $directory_width $directory_height]
puts [format "Outline: stack %.2f um high, band %.2f um, bank row %.2f um wide" $stack_height $band_height $row_width]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
