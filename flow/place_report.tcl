# ----------------------------------------------------------------------
# place_report.tcl
# Timing, Vt mix and congestion of the placed design
# ----------------------------------------------------------------------

# Run through the flow's 'run' target, so that its libraries and RC
# settings are loaded. Writes nothing back to the flow's results.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Sign-off margins at the slow corner
# ----------------------------------------------------------------------

# 5% OCV on cells and nets, 10% on the SRAMs, whose Liberty is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Cells and Vt mix
# ----------------------------------------------------------------------

set cells 0
set taps  0
set area  0.0
set vt    [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} { incr taps; continue }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { dict incr vt $flavour }
}
puts [format "Cells: %d placed standard cells (%.1f um2) and %d taps" $cells $area $taps]
puts [format "Vt mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of placed cells" \
  [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt R] / $cells}] \
  [expr {100.0 * [dict get $vt SL] / $cells}]]

# ----------------------------------------------------------------------
# Setup slack per clock
# ----------------------------------------------------------------------

# Endpoint slacks of one path group, from report_checks in its end format
proc endpoint_slacks {group} {
  sta::redirect_string_begin
  report_checks -path_delay max -path_group [list $group] -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 1
  set text [sta::redirect_string_end]
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^\S+(?:\s+\(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

# Crossings bounded by set_max_delay form the group "path delay".
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk bc_clk {path delay}} {
  set slacks [endpoint_slacks $clock]
  set total 0.0
  set failing 0
  foreach slack $slacks {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
  puts [format "Setup %-10s WNS %8s ps  TNS %10.1f ps  %d of %d endpoints failing" \
    $clock $worst $total $failing [llength $slacks]]
}

puts "Worst core_clk paths:"
report_checks -path_delay max -path_group core_clk -group_path_count 10 \
  -endpoint_path_count 1 -format summary -digits 1

report_tns -digits 1
report_wns -digits 1

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------

# A global route on the placed cells, kept out of the flow's database
global_route -allow_congestion -verbose
