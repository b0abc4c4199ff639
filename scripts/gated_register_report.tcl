# ----------------------------------------------------------------------
# gated_register_report.tcl
# Registers behind clock gates timed in a mode
# ----------------------------------------------------------------------

# Run in openroad with ODB set. SDC names the mode's constraints (the
# shift SDC by default), CORNER slow or fast, SPEF extracted parasitics
# (estimated from placement without it) and CLOCK_TREE_BUILT=1 a database
# with a tree. REPORT names the report file.

set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/gated_registers.txt"}]
set flow_home   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set sdc_path    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/shift.sdc"}]
set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
file mkdir [file dirname $report_path]

proc stop {message} {
  global report_path
  set file [open $report_path w]
  puts $file "gated_registers: FAIL\nreason: $message"
  close $file
  puts "FAIL  gated_registers  $message"
  exit 1
}

# ----------------------------------------------------------------------
# Database, Liberty and constraints
# ----------------------------------------------------------------------

if {![dict exists {slow SS fast FF} $corner]} { stop "unknown corner $corner" }
set tag [dict get {slow SS fast FF} $corner]
if {![info exists ::env(ODB)]} { stop "ODB is not set" }
foreach path [list $::env(ODB) $sdc_path] {
  if {![file readable $path]} { stop "cannot read $path" }
}
source [file dirname [info script]]/corner_database.tcl
set block [read_corner_database $tag]

read_corner_parasitics

suppress_message STA 1010
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {[catch {read_sdc $sdc_path} message]} { stop "cannot read $sdc_path: $message" }

# ----------------------------------------------------------------------
# Registers behind clock gates
# ----------------------------------------------------------------------

# Each gate's output is followed through the clock tree's buffers and
# inverters, and through any gate below it, to the register clock pins.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {![llength $gates]} { stop "no clock gate (ICG*) in $::env(ODB)" }

set registers {}
set visited   {}
set front     [get_pins -of_objects $gates -filter "direction == output"]
while {[llength $front]} {
  set next {}
  foreach driver $front {
    # The tree's dummy loads drive no net.
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      set instance [get_cells -of_objects $load]
      if {[get_property $load is_register_clock]} {
        dict set registers [get_full_name $instance] $load
      } else {
        lappend next {*}[get_pins -of_objects $instance -filter "direction == output"]
      }
    }
  }
  set front $next
}
if {![dict size $registers]} { stop "no register clock pin behind the [llength $gates] clock gates" }

# A register is timed when a clock edge arrives at its clock pin and its
# data pins have a finite setup and hold slack. OpenSTA names the clock of
# a pin behind a gate that passes no edge, but gives it no arrival.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set untimed {}
set worst_setup ""
set worst_hold  ""
set by_clock {}
dict for {register clock_pin} $registers {
  foreach clock [get_property $clock_pin clocks] { dict incr by_clock [get_name $clock] }
  set missing {}
  if {![llength [get_property $clock_pin clocks]]
      || ![finite [get_property $clock_pin arrival_max_rise]]
      || ![finite [get_property $clock_pin arrival_min_rise]]} {
    lappend missing "no clock edge"
  }
  set setup ""
  set hold  ""
  foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} continue
    set pin_setup [get_property $pin slack_max]
    set pin_hold  [get_property $pin slack_min]
    if {[finite $pin_setup] && ($setup eq "" || $pin_setup < $setup)} { set setup $pin_setup }
    if {[finite $pin_hold] && ($hold eq "" || $pin_hold < $hold)} { set hold $pin_hold }
  }
  if {$setup eq ""} { lappend missing "no setup slack" }
  if {$hold eq ""}  { lappend missing "no hold slack" }
  if {[llength $missing]} { lappend untimed "$register ([join $missing ", "])" }
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set count [dict size $registers]
set summary [format "%d clock gates, %d registers behind them, %s, %s at %s" \
  [llength $gates] $count \
  [expr {[llength $untimed] ? "[llength $untimed] of them untimed" : "every one clocked with setup and hold slack"}] \
  [file tail $sdc_path] $tag]
set file [open $report_path w]
puts $file "gated_registers: [expr {[llength $untimed] ? "FAIL" : "PASS"}]"
puts $file "database:        $::env(ODB)"
puts $file "constraints:     $sdc_path"
puts $file "parasitics:      [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "estimated from placement"}]"
puts $file "clock gates:     [llength $gates]"
puts $file "registers:       $count"
foreach clock [lsort [dict keys $by_clock]] {
  puts $file [format "  %-13s  %d of %d registers of the clock" $clock [dict get $by_clock $clock] \
    [llength [all_registers -clock [get_clocks $clock] -edge_triggered]]]
}
puts $file "untimed:         [llength $untimed]"
puts $file "worst setup:     [expr {$worst_setup eq "" ? "none" : [format "%.3f ps" $worst_setup]}]"
puts $file "worst hold:      [expr {$worst_hold eq "" ? "none" : [format "%.3f ps" $worst_hold]}]"
foreach item $untimed { puts $file "  $item" }
close $file

if {[llength $untimed]} {
  puts "FAIL  gated_registers  $summary: [lrange $untimed 0 1]"
  exit 1
}
puts [format "PASS  gated_registers  %s (worst setup %.1f ps, hold %.1f ps)" $summary $worst_setup $worst_hold]
