# ----------------------------------------------------------------------
# gray_bus_report.tcl
# Gray pointer bus delay and spread, slow and fast
# ----------------------------------------------------------------------

# Run in openroad with ODB set. SPEF names extracted parasitics (one RC set
# serves both corners on ASAP7); without it parasitics are estimated from
# placement. CLOCK_TREE_BUILT=1 propagates clocks on a database with a
# tree. REPORT names the report file.

set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/gray_bus.txt"}]
file mkdir [file dirname $report_path]
file delete -force $report_path
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set sdc_path  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

proc stop {message} {
  global report_path
  set file [open $report_path w]
  puts $file "gray_bus: FAIL\nreason: $message"
  close $file
  puts "FAIL  gray_bus  $message"
  exit 1
}

# ----------------------------------------------------------------------
# Database, Liberty and parasitics
# ----------------------------------------------------------------------

if {![info exists ::env(ODB)]} { stop "ODB is not set" }
foreach path [list $::env(ODB) $sdc_path] {
  if {![file readable $path]} { stop "cannot read $path" }
}
if {[catch {read_db $::env(ODB)} message]} { stop "cannot read $::env(ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(ODB) holds no block" }

# Liberty of the Vt flavours that the database uses
set flavours {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict set flavours $flavour 1 }
}
if {![dict size $flavours]} { stop "no ASAP7 standard cells in $::env(ODB)" }

set library $flow_home/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour [dict keys $flavours] {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
      set path $library/asap7sc7p5t_$pattern
      if {![file readable $path]} { stop "no Liberty $path" }
      read_liberty -corner $corner $path
    }
  }
  if {![file readable $library/fakeram_256x64.lib]} { stop "no Liberty $library/fakeram_256x64.lib" }
  read_liberty -corner $corner $library/fakeram_256x64.lib
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} { stop "cannot read SPEF $::env(SPEF)" }
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  source $flow_home/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF)"
}

# The crossings join clocks without a common period, which the timer
# reports once for every path it searches.
suppress_message STA 1010

set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {[catch {read_sdc $sdc_path} message]} { stop "cannot read $sdc_path: $message" }

# ----------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------

# Buffer, direction, synchronizer and launching clock of each Gray bus
set buses {}
foreach lane {0 1 2 3} {
  lappend buses [list "g_lane\[$lane\].u_lane_fifo" write u_write_pointer_sync lane${lane}_clk]
  lappend buses [list "g_lane\[$lane\].u_lane_fifo" read  u_read_pointer_sync  core_clk]
}
lappend buses [list u_bc_fifo write u_write_pointer_sync bc_clk]
lappend buses [list u_bc_fifo read  u_read_pointer_sync  core_clk]

set delay_limit  500.0
set spread_limit 150.0

# The delay of a bit is its data path alone, from the launching register's
# clock pin to the D pin of the first stage. The timer's data arrival on a
# set_max_delay -ignore_clock_latency path leaves the launch clock's
# latency out, so it is that figure with or without a tree.
proc bit_delay {d_pin clock corner} {
  set ends [find_timing_paths -from [get_clocks $clock] -to $d_pin -path_delay max \
              -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} { return "" }
  set path_end [lindex $ends 0]
  if {![$path_end is_path_delay]} { return "" }
  set points [get_property $path_end points]
  if {[llength $points] < 2} { return "" }
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set launch  [get_full_name [get_property [lindex $points 0] pin]]
  if {![string is double -strict $arrival]} { return "" }
  return [list $arrival $launch]
}

set lines {}
set details {}
set failures 0
set worst_delay  0.0
set worst_spread 0.0
foreach bus $buses {
  lassign $bus buffer direction sync clock
  set named [lmap cell [get_cells -quiet $buffer.$sync.first_stage*] {list [get_full_name $cell] $cell}]
  set cells [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
  if {[llength $cells] < 2} { stop "[llength $cells] first-stage cells for $buffer.$sync" }
  set row [format "%-22s %-6s %-10s %4d" $buffer $direction $clock [llength $cells]]
  foreach corner {slow fast} {
    set delays {}
    foreach cell $cells {
      set d_pin [get_pins -of_objects $cell -filter "direction == input && name == D"]
      if {[llength $d_pin] != 1} { stop "no D pin on [get_full_name $cell]" }
      set result [bit_delay $d_pin $clock $corner]
      if {$result eq ""} { stop "no set_max_delay path from $clock to [get_full_name $d_pin] at $corner" }
      lappend delays [lindex $result 0]
      lappend launches([get_full_name $cell]) [lindex $result 1]
    }
    set max    [tcl::mathfunc::max {*}$delays]
    set min    [tcl::mathfunc::min {*}$delays]
    set spread [expr {$max - $min}]
    set ok [expr {$max <= $delay_limit && $spread <= $spread_limit}]
    if {!$ok} {
      incr failures
      lappend details [format "%s %s at %s, bits 0 up: %s" $buffer $direction $corner \
        [join [lmap delay $delays {format %.1f $delay}] " "]]
    }
    set worst_delay  [expr {max($worst_delay, $max)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    append row [format "   %7.1f %7.1f %7.1f %-4s" $max $min $spread [expr {$ok ? "ok" : "MISS"}]]
  }
  lappend lines $row
}

set header [format "%-22s %-6s %-10s %4s   %-31s   %-31s" buffer ptr launch bits \
  "slow: max   min     spread" "fast: max   min     spread"]
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set text {}
lappend text "gray_bus: $verdict"
lappend text "database: $::env(ODB) ([clock format [file mtime $::env(ODB)] -format {%Y-%m-%d %H:%M:%S}])"
lappend text "parasitics: $parasitics"
lappend text "constraints: $sdc_path, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
lappend text "corners: slow = SS NLDM, fast = FF NLDM, Vt [lsort [dict keys $flavours]], fakeram_256x64 (typical view, SDC derate)"
lappend text "delay: launching clock pin to first-stage D, data path only, with the SDC's 5% late derate, in ps"
lappend text "limits: max $delay_limit ps a bus, spread (max - min over its bits) $spread_limit ps"
lappend text ""
lappend text $header
lappend text {*}$lines
if {[llength $details]} {
  lappend text ""
  lappend text {*}$details
}
set file [open $report_path w]
puts $file [join $text "\n"]
close $file
puts [join $text "\n"]

set summary [format "worst bus delay %.1f ps (limit 500), worst spread %.1f ps (limit 150), %d of 20 bus-corners over, %s" \
  $worst_delay $worst_spread $failures $parasitics]
if {$verdict eq "PASS"} {
  puts "PASS  gray_bus  $summary"
  exit 0
}
puts "FAIL  gray_bus  $summary"
exit 1
