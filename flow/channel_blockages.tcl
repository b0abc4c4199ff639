# ----------------------------------------------------------------------
# channel_blockages.tcl
# Hard blockages over the pin channels, clear of taps
# ----------------------------------------------------------------------

# Detailed placement ignores soft blockages, so each pin channel also gets
# hard blockages. A hard blockage over a tap cell would take its sites out
# of the rows, so the blockages are strips between the tap columns; no
# cell fits in a tap column beside them. The clock tree stage removes the
# hard strips before hold repair, which places its buffers in the channels.
set block [ord::get_db_block]

set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend channels [$blockage getBBox] }
}
if {[llength $channels] != 3} {
  error "channel_blockages: expected 3 pin channels, found [llength $channels]"
}

set strips 0
foreach channel $channels {
  set x1 [$channel xMin]
  set y1 [$channel yMin]
  set x2 [$channel xMax]
  set y2 [$channel yMax]

  set columns {}
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    lappend columns [list [$box xMin] [$box xMax]]
  }

  set left $x1
  foreach column [lsort -integer -index 0 -unique $columns] {
    lassign $column tap_left tap_right
    if {$tap_left > $left} {
      odb::dbBlockage_create $block $left $y1 $tap_left $y2
      incr strips
    }
    set left [expr {max($left, $tap_right)}]
  }
  if {$left < $x2} {
    odb::dbBlockage_create $block $left $y1 $x2 $y2
    incr strips
  }
}
puts "Channel blockages: $strips hard strips over [llength $channels] pin channels"
