# ----------------------------------------------------------------------
# final_report.tcl
# Timing per corner, clocks, cells and area of the final layout
# ----------------------------------------------------------------------

# The flow's final report reads its SPEF once for every corner, which
# left fast-corner hold a few ps off sign-off's; here each corner reads it.
source $::env(ARGYLE_FLOW_DIR)/clock_report.tcl

foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
timing_summary
clock_summary {core_clk lane0_clk lane1_clk lane2_clk lane3_clk bc_clk} [port_register_pins]

# ----------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area  0.0
set vt    [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { dict incr vt $flavour }
}
puts [format "Final: %d placed cells, %.1f um2 without taps and fill" $cells $area]
puts [format "Final: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
  [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt R] / $cells}] \
  [expr {100.0 * [dict get $vt SL] / $cells}]]
report_design_area
