# ----------------------------------------------------------------------
# layout_picture.tcl
# Box list of a placed database for the layout picture
# ----------------------------------------------------------------------

# Writes one line per object, kind and box in um, for layout_picture.py:
# die, core, macro, blockage, pin and cells by clock domain of their name.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

proc box_line {out kind box} {
  global dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

box_line $out die  [$block getDieArea]
box_line $out core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { box_line $out blockage [$blockage getBBox] }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[string match g_lane* $name]} {
    set kind lane
  } elseif {[regexp {^u_bc_(rx|fifo)} $name]} {
    set kind back_channel
  } elseif {[regexp {^u_stream_pipe} $name]} {
    set kind stream
  } else {
    set kind cell
  }
  box_line $out $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { box_line $out pin $box }
  }
}
close $out
