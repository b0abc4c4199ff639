# ----------------------------------------------------------------------
# gray_bus_report.tcl
# Gray pointer bus delay and spread, slow and fast
# ----------------------------------------------------------------------

# Run in openroad with ODB set. SPEF names extracted parasitics (one RC set
# serves both corners on ASAP7); without it parasitics are estimated from
# placement. CLOCK_TREE_BUILT=1 propagates clocks on a database with a
# tree. REPORT names the report file.
#
# Each corner is timed in a session of its own (this script again, with
# CORNER set). The kit's fast RVT SIMPLE Liberty comes from a later
# release than the slow one, and its XOR, XNOR and half-adder arcs do not
# match (STA-1111), so in a session with both corners those cells would
# not take fast delays of their own.

set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/gray_bus.txt"}]
set flow_home   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set sdc_path    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

set delay_limit  500.0
set spread_limit 150.0

# Buffer, direction, synchronizer, launching clock and pointer width of
# each Gray bus: 16-entry lane buffers, the 8-entry back-channel buffer
set buses {}
foreach lane {0 1 2 3} {
  lappend buses [list "g_lane\[$lane\].u_lane_fifo" write u_write_pointer_sync lane${lane}_clk 5]
  lappend buses [list "g_lane\[$lane\].u_lane_fifo" read  u_read_pointer_sync  core_clk        5]
}
lappend buses [list u_bc_fifo write u_write_pointer_sync bc_clk   4]
lappend buses [list u_bc_fifo read  u_read_pointer_sync  core_clk 4]

proc stop {message} {
  global report_path
  set file [open $report_path w]
  puts $file "gray_bus: FAIL\nreason: $message"
  close $file
  puts "FAIL  gray_bus  $message"
  exit 1
}

# ----------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  if {![dict exists {slow SS fast FF} $corner]} { stop "unknown corner $corner" }
  set tag [dict get {slow SS fast FF} $corner]

  if {![info exists ::env(ODB)]} { stop "ODB is not set" }
  foreach path [list $::env(ODB) $sdc_path] {
    if {![file readable $path]} { stop "cannot read $path" }
  }
  source [file dirname [info script]]/corner_database.tcl
  set block [read_corner_database $tag]

  read_corner_parasitics

  # The crossings join clocks without a common period, which the timer
  # reports once for every path it searches.
  suppress_message STA 1010

  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
  if {[catch {read_sdc $sdc_path} message]} { stop "cannot read $sdc_path: $message" }

  # The delay of a bit is its data path alone, from the launching
  # register's clock pin to the D pin of the first stage. The timer's data
  # arrival on a set_max_delay -ignore_clock_latency path leaves the launch
  # clock's latency out, so it is that figure with or without a tree.
  set rows {}
  foreach bus $buses {
    lassign $bus buffer direction sync clock width
    set named [lmap cell [get_cells -quiet $buffer.$sync.first_stage*] {list [get_full_name $cell] $cell}]
    set cells [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
    if {[llength $cells] != $width} {
      stop "$buffer $direction pointer: [llength $cells] first-stage cells in $buffer.$sync, $width expected"
    }
    set bits {}
    foreach cell $cells {
      set name  [get_full_name $cell]
      set d_pin [get_pins -of_objects $cell -filter "direction == input && name == D"]
      if {[llength $d_pin] != 1} { stop "no D pin on $name" }
      set ends [find_timing_paths -from [get_clocks $clock] -to $d_pin -path_delay max \
                  -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay]} {
        stop "no set_max_delay path from $clock to $name/D"
      }
      set path_end [lindex $ends 0]
      set points   [get_property $path_end points]
      set arrival  [sta::time_sta_ui [$path_end data_arrival_time]]
      if {[llength $points] < 2 || ![string is double -strict $arrival]} {
        stop "no data arrival from $clock at $name/D"
      }
      set launch [get_full_name [get_cells -of_objects [get_property [lindex $points 0] pin]]]
      lappend bits [list $arrival $launch $name]
    }
    lappend rows [list $buffer $direction $clock $bits]
  }

  set file [open $::env(PART) w]
  foreach row $rows { puts $file $row }
  close $file
  exit 0
}

# ----------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------

file mkdir [file dirname $report_path]
file delete -force $report_path
if {![info exists ::env(ODB)]} { stop "ODB is not set" }
if {![file readable $::env(ODB)]} { stop "cannot read ODB = $::env(ODB)" }

source [file dirname [info script]]/corner_sessions.tcl
set results [corner_sessions gray_bus $report_path [ord::thread_count] 1800]

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set failures 0
set worst_delay  0.0
set worst_spread 0.0
set lines {}
set details {}
lappend lines [format "%-22s %-6s %-10s %-6s %4s   %7s %7s %7s  %s" buffer ptr launch corner bits max min spread result]
foreach corner {slow fast} {
  set rows [dict get $results $corner]
  if {[llength $rows] != [llength $buses]} {
    stop "$corner corner: [llength $rows] buses measured, [llength $buses] expected"
  }
  foreach row $rows bus $buses {
    if {[llength $row] != 4} { stop "unparsed $corner line: $row" }
    lassign $row buffer direction clock bits
    if {$buffer ne [lindex $bus 0] || $direction ne [lindex $bus 1] || [llength $bits] != [lindex $bus 4]} {
      stop "$corner corner: measured $buffer $direction with [llength $bits] bits where [lrange $bus 0 1] was expected"
    }
    set delays {}
    foreach bit $bits {
      lassign $bit arrival launch name
      if {![string is double -strict $arrival]} { stop "unparsed $corner figure for $name: $arrival" }
      lappend delays $arrival
    }
    set max    [tcl::mathfunc::max {*}$delays]
    set min    [tcl::mathfunc::min {*}$delays]
    set spread [expr {$max - $min}]
    set ok [expr {$max <= $delay_limit && $spread <= $spread_limit}]
    if {!$ok} {
      incr failures
      lappend details [format "%s %s pointer at %s, bits 0 up: %s ps" $buffer $direction $corner \
        [join [lmap delay $delays {format %.1f $delay}] " "]]
      lassign [lindex $bits [lsearch -exact $delays $max]] arrival launch name
      lappend details "  slowest bit from $launch to $name"
    }
    set worst_delay  [expr {max($worst_delay, $max)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    lappend lines [format "%-22s %-6s %-10s %-6s %4d   %7.1f %7.1f %7.1f  %s" $buffer $direction $clock \
      $corner [llength $bits] $max $min $spread [expr {$ok ? "ok" : "MISS"}]]
  }
}

set parasitics [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? "extracted, $::env(SPEF)" : "estimated from placement (no SPEF)"}]
set clocks     [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) ? "propagated" : "ideal"}]
set verdict    [expr {$failures ? "FAIL" : "PASS"}]
set text {}
lappend text "gray_bus: $verdict"
lappend text "database: $::env(ODB) ([clock format [file mtime $::env(ODB)] -format {%Y-%m-%d %H:%M:%S}])"
lappend text "parasitics: $parasitics"
lappend text "constraints: $sdc_path, clocks $clocks"
lappend text "corners: slow = SS NLDM, fast = FF NLDM, each in its own session; fakeram_256x64 typical view with the SDC's derate"
lappend text "delay: launching register's clock pin to first-stage D, data path only, with the SDC's 5% late derate, ps"
lappend text "spread: largest less smallest of the bus's bit delays"
lappend text "limits: delay $delay_limit ps, spread $spread_limit ps, on every bus at both corners"
lappend text ""
lappend text {*}$lines
if {[llength $details]} {
  lappend text ""
  lappend text {*}$details
}
set file [open $report_path w]
puts $file [join $text "\n"]
close $file
puts [join $text "\n"]

set summary [format "worst bus delay %.1f ps (limit 500), worst spread %.1f ps (limit 150), %d of %d bus-corners over, %s" \
  $worst_delay $worst_spread $failures [expr {2 * [llength $buses]}] $parasitics]
if {$verdict eq "PASS"} {
  puts "PASS  gray_bus  $summary"
  exit 0
}
puts "FAIL  gray_bus  $summary"
exit 1
