# ----------------------------------------------------------------------
# macro_place.tcl
# SRAM island, pin channels and region split
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------
# Region split
# ----------------------------------------------------------------------

# West and east share the width beside the island in proportion to their
# cell area. Flops keep their unit's name after flat synthesis; each
# region takes its flops and the logic in their fan-in, and logic that
# feeds both regions counts half to each.
set west_flops   [get_cells -quiet {g_lane* u_deskew.* u_line_buffer.* u_framer.*}]
set centre_flops [get_cells -quiet {u_stream_pipe.* u_replay_buffer.*}]
set east_flops   {}
foreach flop [all_registers -cells] {
  if {![string match {g_lane*} [get_full_name $flop]]
      && ![regexp {^u_(deskew|line_buffer|framer|stream_pipe|replay_buffer)\.} [get_full_name $flop]]} {
    lappend east_flops $flop
  }
}

proc cone_cells {flops} {
  set block [ord::get_db_block]
  set cells {}
  foreach cell [get_fanin -flat -only_cells -to [get_pins -of_objects $flops -filter "direction == input"]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    dict set cells [get_full_name $cell] \
      [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
  }
  return $cells
}
set west_cone [cone_cells $west_flops]
set east_cone [cone_cells $east_flops]

set area [dict create west 0.0 east 0.0]
dict for {cell cell_area} $west_cone {
  set share [expr {[dict exists $east_cone $cell] ? 0.5 : 1.0}]
  dict set area west [expr {[dict get $area west] + $share * $cell_area}]
}
dict for {cell cell_area} $east_cone {
  set share [expr {[dict exists $west_cone $cell] ? 0.5 : 1.0}]
  dict set area east [expr {[dict get $area east] + $share * $cell_area}]
}
puts [format "Region split: west %.1f um2, east %.1f um2 (%d centre flops)" \
  [dict get $area west] [dict get $area east] [llength $centre_flops]]

# ----------------------------------------------------------------------
# SRAM island
# ----------------------------------------------------------------------

# Two rows of four. Each pair stands back to back, so the outer macros
# face their pins west and east and the inner two share the middle channel.
set macro_width  16.72
set macro_height 42.0
set channel      8.0
set row_gap      4.32
set island_width  [expr {4 * $macro_width + 3 * $channel}]
set island_height [expr {2 * $macro_height + $row_gap}]

# Columns sit on the 0.054 um site grid, rounded outward so that every
# channel keeps its 8 um. Rows sit on multiples of 2.16 um from the die
# origin, where the row grid (0.27 um) meets the M4 tracks (0.048 um), so
# the macros' M4 pins lie on track.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set beside [expr {$core_urx - $core_llx - $island_width}]
set west_share [expr {[dict get $area west] / ([dict get $area west] + [dict get $area east])}]
set island_llx [snap_up [expr {$core_llx + $beside * $west_share}] 0.054]
set island_lly [snap_up [expr {$core_lly + ($core_ury - $core_lly - $island_height) / 2}] 2.16]

set column_x {}
lappend column_x [snap_up [expr {$island_llx + $channel}] 0.054]
lappend column_x [expr {[lindex $column_x 0] + $macro_width}]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $macro_width + $channel}] 0.054]
lappend column_x [expr {[lindex $column_x 2] + $macro_width}]
set island_urx [snap_up [expr {[lindex $column_x 3] + $macro_width + $channel}] 0.054]
set column_orientation {R0 MY R0 MY}
set row_y [list $island_lly [expr {$island_lly + $macro_height + $row_gap}]]

# Bank b (entry address bits [10:8]) sits in row b / 4, column b % 4.
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
if {[llength $srams] != 8} {
  error "macro_place: expected 8 SRAM macros, found [llength $srams]"
}
foreach name $srams bank {0 1 2 3 4 5 6 7} {
  set column [expr {$bank % 4}]
  place_macro -macro_name $name \
    -location [list [lindex $column_x $column] [lindex $row_y [expr {$bank / 4}]]] \
    -orientation [lindex $column_orientation $column]
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------

# Soft blockages mark the three pin channels and keep logic out of them
# in global placement. channel_blockages.tcl adds hard ones once the taps
# stand, for legalization and repair.
set island_ury [expr {$island_lly + $island_height}]
set channel_x [list \
  [list $island_llx [lindex $column_x 0]] \
  [list [expr {[lindex $column_x 1] + $macro_width}] [lindex $column_x 2]] \
  [list [expr {[lindex $column_x 3] + $macro_width}] $island_urx]]
foreach channel_span $channel_x {
  lassign $channel_span left right
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($island_lly * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($island_ury * $dbu)}]]
  $blockage setSoft
}

puts [format "SRAM island: %.3f %.3f to %.3f %.3f um" $island_llx $island_lly $island_urx $island_ury]
