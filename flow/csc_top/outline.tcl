# ============================================================================
# outline.tcl : top outline from the partitions' sizes
# ============================================================================

# The bank stack sets the height: a south margin, four banks with a channel
# above each, and the north band. The bank, the vertical channel, the
# directory and the east strip set the width. The outline is then widened
# or heightened to 1.5:1, and height left over goes to the north band.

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

set margin           5.0
set bank_channel     5.0
set band_height      25.0
set vertical_channel 30.0
set east_strip       13.0
set core_margin      1.08
set ratio            1.5

set stack_height [expr {$margin + 4 * ($bank_height + $bank_channel) + $band_height}]
set row_width    [expr {$margin + $bank_width + $vertical_channel + $directory_width + $east_strip}]

set width  [expr {max($row_width, $stack_height / $ratio)}]
set width  [expr {ceil($width / 0.054) * 0.054}]
set height [expr {ceil($width * $ratio / 0.27) * 0.27}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
                        [expr {$width - $core_margin}] [expr {$height - $core_margin}]]

puts [format "Outline: bank %.2f x %.2f, directory %.2f x %.2f" $bank_width $bank_height $directory_width $directory_height]
puts [format "Outline: stack %.2f um high, row %.2f um wide" $stack_height $row_width]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
