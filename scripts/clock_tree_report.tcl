# ----------------------------------------------------------------------
# clock_tree_report.tcl
# Skew and insertion delay of every clock domain
# ----------------------------------------------------------------------

# Run in openroad with ODB set, on a database with built trees. SPEF names
# extracted parasitics; without it they are estimated from placement.
# REPORT names the report file. Each corner is timed in a session of its
# own (this script again, with CORNER set), so that no corner's arrivals
# mix with another's.

set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/clock_tree.txt"}]
set flow_home   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set sdc_path    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set clocks      {core_clk lane0_clk lane1_clk lane2_clk lane3_clk bc_clk}
set skew_limit      80.0
set insertion_limit 350.0

proc stop {message} {
  global report_path
  set file [open $report_path w]
  puts $file "clock_tree: FAIL\nreason: $message"
  close $file
  puts "FAIL  clock_tree  $message"
  exit 1
}

# ----------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set tag [dict get {slow SS fast FF} $corner]

  if {![info exists ::env(ODB)]} { stop "ODB is not set" }
  foreach path [list $::env(ODB) $sdc_path] {
    if {![file readable $path]} { stop "cannot read $path" }
  }
  source [file dirname [info script]]/corner_database.tcl
  set block [read_corner_database $tag]

  read_corner_parasitics

  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc_path} message]} { stop "cannot read $sdc_path: $message" }
  set_propagated_clock [all_clocks]

  # Tree figures are nominal: the SDC's OCV derates are taken off.
  unset_timing_derate

  set lines {}
  foreach clock $clocks {
    set sinks [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    if {![llength $sinks]} { stop "no register clock pins on $clock" }

    # Without a tree the sinks hang on the port's own net
    set sink_names [dict create]
    foreach pin $sinks { dict set sink_names [get_full_name $pin] 1 }
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stop "no port or net $clock in $::env(ODB)" }
    set port_net [get_nets [[$bterm getNet] getName]]
    set direct 0
    foreach pin [get_pins -quiet -of_objects $port_net] {
      if {[dict exists $sink_names [get_full_name $pin]]} { incr direct }
    }
    if {$direct} {
      stop "no clock tree on $clock: $direct of [llength $sinks] clock pins hang on the port net ($::env(ODB))"
    }

    set macros 0
    set arrivals {}
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} { stop "no arrival at [get_full_name $pin] on $clock" }
      lappend arrivals [list $arrival [get_full_name $pin]]
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { incr macros }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first_pin
    lassign [lindex $arrivals end] latest last_pin
    lappend lines [list $clock [llength $sinks] $macros $earliest $latest $first_pin $last_pin]
  }

  set file [open $::env(PART) w]
  foreach line $lines { puts $file $line }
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
set results [corner_sessions clock_tree $report_path 3 1200]

set failures 0
set worst_skew 0.0
set worst_insertion 0.0
set lines {}
lappend lines [format "%-10s %-5s %6s %6s   %9s %9s %8s  %s" clock corner sinks srams earliest latest skew result]
foreach corner {slow fast} {
  set rows [dict get $results $corner]
  if {[llength $rows] != [llength $clocks]} { stop "$corner corner: [llength $rows] domains measured, [llength $clocks] expected" }
  foreach row $rows {
    if {[llength $row] != 7} { stop "unparsed $corner line: $row" }
    lassign $row clock count macros earliest latest first_pin last_pin
    foreach value [list $count $macros $earliest $latest] {
      if {![string is double -strict $value]} { stop "unparsed $corner line: $row" }
    }
    set skew [expr {$latest - $earliest}]
    set ok [expr {$skew <= $skew_limit && $latest <= $insertion_limit}]
    if {!$ok} { incr failures }
    set worst_skew      [expr {max($worst_skew, $skew)}]
    set worst_insertion [expr {max($worst_insertion, $latest)}]
    lappend lines [format "%-10s %-5s %6d %6d   %9.1f %9.1f %8.1f  %s" $clock $corner $count $macros \
      $earliest $latest $skew [expr {$ok ? "ok" : "MISS"}]]
    lappend lines [format "%-10s %-5s earliest %s, latest %s" "" "" $first_pin $last_pin]
  }
}

set parasitics [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? "extracted, $::env(SPEF)" : "estimated from placement (no SPEF)"}]
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set text {}
lappend text "clock_tree: $verdict"
lappend text "database: $::env(ODB) ([clock format [file mtime $::env(ODB)] -format {%Y-%m-%d %H:%M:%S}])"
lappend text "parasitics: $parasitics"
lappend text "constraints: $sdc_path clocks, propagated, without OCV derates; each corner in its own session"
lappend text "sinks: every edge-triggered register and SRAM clock pin of the domain; rising-edge arrival from the clock port, ps"
lappend text "limits: skew (latest - earliest) $skew_limit ps, insertion delay (latest) $insertion_limit ps"
lappend text ""
lappend text {*}$lines
set file [open $report_path w]
puts $file [join $text "\n"]
close $file
puts [join $text "\n"]

set summary [format "worst skew %.1f ps (limit 80), worst insertion %.1f ps (limit 350), %d of 12 domain-corners over" \
  $worst_skew $worst_insertion $failures]
if {$verdict eq "PASS"} {
  puts "PASS  clock_tree  $summary"
  exit 0
}
puts "FAIL  clock_tree  $summary"
exit 1
