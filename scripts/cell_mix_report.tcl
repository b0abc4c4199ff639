# ----------------------------------------------------------------------
# cell_mix_report.tcl
# SLVT share, outline aspect and utilization
# ----------------------------------------------------------------------

# Run in openroad with ODB set; REPORT names the report file.

set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/cell_mix.txt"}]
file mkdir [file dirname $report_path]
file delete -force $report_path

proc stop {message} {
  global report_path
  set file [open $report_path w]
  puts $file "cell_mix: FAIL\nreason: $message"
  close $file
  puts "FAIL  cell_mix  $message"
  exit 1
}

if {![info exists ::env(ODB)]} { stop "ODB is not set" }
if {![file readable $::env(ODB)]} { stop "cannot read ODB = $::env(ODB)" }
if {[catch {read_db $::env(ODB)} message]} { stop "cannot read $::env(ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(ODB) holds no block" }
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------

# Physical cells (taps, fill, decaps) carry no logic and are not counted in
# the share; every other standard cell is, clock and repair buffers too.
set counts [dict create R 0 L 0 SL 0]
set physical 0
set macros 0
set unknown {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
}
if {[llength $unknown]} {
  stop "[llength $unknown] cells of no known Vt, first [lrange [lsort -unique $unknown] 0 3]"
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$logic == 0} { stop "no standard cells in $::env(ODB)" }
set slvt_share [expr {100.0 * [dict get $counts SL] / $logic}]

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
if {$die_height <= 0 || $core_height <= 0} { stop "empty die or core in $::env(ODB)" }
set aspect      [expr {$die_width / $die_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# The die is a whole number of rows and sites, which moves the ratio by up
# to 0.2%, so 3:2 is met within 0.3%. Repair and port buffers move
# utilization after the outline is fixed, so 52% is met within one point.
set slvt_ok   [expr {$slvt_share <= 25.0}]
set aspect_ok [expr {abs($aspect - 1.5) <= 0.0045}]
set util_ok   [expr {abs($utilization - 52.0) <= 1.0}]

set lines {}
lappend lines "database: $::env(ODB) ([clock format [file mtime $::env(ODB)] -format {%Y-%m-%d %H:%M:%S}])"
lappend lines ""
lappend lines [format "%-14s %10s %10s" "Vt" cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  lappend lines [format "%-14s %10d %9.2f%%" $label [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $logic}]]
}
lappend lines [format "%-14s %10d" "logic cells" $logic]
lappend lines [format "%-14s %10d" "physical" $physical]
lappend lines [format "%-14s %10d" "macros" $macros]
lappend lines ""
lappend lines [format "%-24s %-30s %-22s %s" target measured limit result]
lappend lines [format "%-24s %-30s %-22s %s" "SLVT share" [format "%.2f%%" $slvt_share] "at most 25%" \
  [expr {$slvt_ok ? "PASS" : "FAIL"}]]
lappend lines [format "%-24s %-30s %-22s %s" "outline aspect (E-W:N-S)" \
  [format "%.4f (%.3f x %.3f um)" $aspect $die_width $die_height] "1.5000 +- 0.0045" \
  [expr {$aspect_ok ? "PASS" : "FAIL"}]]
lappend lines [format "%-24s %-30s %-22s %s" "utilization" \
  [format "%.2f%% of %.1f um2 core" $utilization [expr {$core_width * $core_height}]] "52% +- 1 point" \
  [expr {$util_ok ? "PASS" : "FAIL"}]]
lappend lines ""
lappend lines [format "Utilization counts %.1f um2 of cells (taps in, fill out) and %.1f um2 of macros." \
  $cell_area $macro_area]

set verdict [expr {$slvt_ok && $aspect_ok && $util_ok ? "PASS" : "FAIL"}]
set file [open $report_path w]
puts $file "cell_mix: $verdict"
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

set summary [format "SLVT %.2f%%, aspect %.4f, utilization %.2f%% on %s" \
  $slvt_share $aspect $utilization $::env(ODB)]
if {$verdict eq "PASS"} {
  puts "PASS  cell_mix  $summary"
  exit 0
}
puts "FAIL  cell_mix  $summary"
exit 1
