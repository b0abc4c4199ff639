# ----------------------------------------------------------------------
# grade_plan_report.tcl
# Slack totals by path class, worst core_clk endpoints
# ----------------------------------------------------------------------

# Run in openroad with ODB, SPEF, SDC, CORNER (slow or fast) and MODE
# (func or shift) set, on a database with built trees. REPORT names the
# report file. One session times one corner, setup at slow and hold at
# fast, for the reason given in gray_bus_report.tcl. The classes are
# those of path_class_report.tcl.

set report_path    [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/grade_plan.txt"}]
set flow_home      [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set endpoint_count [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 20}]

proc stop {message} {
  global report_path
  set file [open $report_path w]
  puts $file "grade_plan: FAIL\nreason: $message"
  close $file
  puts "FAIL  grade_plan  $message"
  exit 1
}

file mkdir [file dirname $report_path]
file delete -force $report_path

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

foreach name {ODB SPEF SDC CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach name {ODB SPEF SDC} {
  if {![file readable $::env($name)]} { stop "cannot read $name = $::env($name)" }
}
if {![string is integer -strict $endpoint_count] || $endpoint_count < 1} { stop "ENDPOINTS = $endpoint_count" }

set corner $::env(CORNER)
set mode   $::env(MODE)
if {![dict exists {slow SS fast FF} $corner]} { stop "unknown corner $corner" }
if {![dict exists {func 0 shift 1} $mode]} { stop "unknown mode $mode" }
set tag   [dict get {slow SS fast FF} $corner]
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]

source [file dirname [info script]]/corner_database.tcl
set block [read_corner_database $tag]
set micron [$block getDbUnitsPerMicron]

if {[catch {read_spef $::env(SPEF)} message]} { stop "cannot read SPEF $::env(SPEF): $message" }

# The crossings join clocks without a common period, which the timer
# reports once for every path it searches.
suppress_message STA 1010

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} { stop "cannot read $::env(SDC): $message" }

# The SDC must hold scan_en where MODE says, as its loads see it.
set scan_enable_loads [get_pins -quiet -of_objects [get_nets -quiet scan_en] -filter "direction == input"]
if {![llength $scan_enable_loads]} { stop "no loads on scan_en in $::env(ODB)" }
set case_value [sta::pin_sim_logic_value [lindex $scan_enable_loads 0]]
if {$case_value ne [dict get {func 0 shift 1} $mode]} {
  stop "$::env(SDC) holds scan_en at '$case_value', not at the value of $mode mode"
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

# Key, title and checks of each class, as in path_class_report.tcl. The
# crossings have no hold relation (set_false_path -hold in the SDC).
set classes {
  {register    "core_clk register to register" {setup hold}}
  {sram_read   "SRAM read"                     {setup hold}}
  {sram_input  "SRAM inputs"                   {setup hold}}
  {port_input  "port inputs"                   {setup hold}}
  {port_output "port outputs"                  {setup hold}}
  {crossing    "crossings under max delay"     {setup}}
}

set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
if {![llength $srams]} { stop "no fakeram_256x64 instances in $::env(ODB)" }
set sram_names [dict create]
foreach sram $srams { dict set sram_names [get_full_name $sram] 1 }
set core_clock [get_clocks -quiet core_clk]
if {![llength $core_clock]} { stop "no clock core_clk in $::env(SDC)" }

set flop_clock_pins {}
foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
  if {![dict exists $sram_names [get_full_name [get_cells -of_objects $pin]]]} { lappend flop_clock_pins $pin }
}
set flop_data_pins {}
foreach pin [all_registers -clock $core_clock -edge_triggered -data_pins] {
  if {![dict exists $sram_names [get_full_name [get_cells -of_objects $pin]]]} { lappend flop_data_pins $pin }
}
set sram_clock_pins [get_pins -of_objects $srams -filter "direction == input && name == clk"]

set clock_pin_of [dict create]
foreach pin [concat [all_registers -edge_triggered -clock_pins] $sram_clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}

# Key, query switch and pins of each class's ends. The SDC's max delay
# paths form their own path group, which also holds the reset ports'
# bound; starting from register clock pins keeps the crossings and
# leaves the ports to their own class.
set sides [list \
  register    -from $flop_clock_pins \
  register    -to   $flop_data_pins \
  sram_read   -from $sram_clock_pins \
  sram_input  -to   [get_pins -of_objects $srams -filter "direction == input && name != clk"] \
  port_input  -from [all_inputs -no_clocks] \
  port_output -to   [all_outputs] \
  crossing    -from [all_registers -edge_triggered -clock_pins]]
set queries [dict create crossing [list -path_group [list "path delay"]]]
set ends_allowed {}
foreach {key switch pins} $sides {
  if {![llength $pins]} { stop "no pins for $switch of class $key" }
  dict lappend queries $key $switch $pins
  set names [dict create]
  foreach pin $pins { dict set names [get_full_name $pin] 1 }
  dict set ends_allowed $key $switch $names
}

proc in_class {key start_pin end_pin} {
  global ends_allowed
  foreach {switch name} [list -from $start_pin -to $end_pin] {
    if {[dict exists $ends_allowed $key $switch] && ![dict exists $ends_allowed $key $switch $name]} { return 0 }
  }
  return 1
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# First and last pin of the data path. A register's path starts at its
# output, so a register start is named by its clock pin, as the classes
# name it.
proc end_pins {path_end} {
  set points    [get_property $path_end points]
  set first_pin [get_property [lindex $points 0] pin]
  set start     [get_full_name $first_pin]
  set instance  [get_full_name [get_cells -quiet -of_objects $first_pin]]
  if {![sta::Pin_is_top_level_port $first_pin] && [dict exists $::clock_pin_of $instance]} {
    set start [dict get $::clock_pin_of $instance]
  }
  return [list $start [get_full_name [get_property [lindex $points end] pin]]]
}

# Worst slack, failing endpoints and their total negative slack. Each
# endpoint counts once, with the worst path that the class's query finds
# to it.
set class_rows {}
foreach class $classes {
  lassign $class key title checks
  if {$check ni $checks} continue
  set query [dict get $queries $key]

  if {[catch {find_timing_paths {*}$query -path_delay $delay -group_path_count 1 -endpoint_path_count 1} ends]} {
    stop "$title: the path search failed: $ends"
  }
  set worst ""
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} continue
    if {$key eq "crossing" && ![$path_end is_path_delay]} continue
    if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
  }
  if {$worst eq ""} { stop "$title: no $check path found at the $corner corner" }
  lassign [end_pins $worst] start_pin end_pin
  if {![in_class $key $start_pin $end_pin]} {
    stop "$title: the worst $check path from $start_pin to $end_pin is not in the class"
  }

  # A new search frees the path ends of the one before.
  set worst_slack [ps [$worst slack]]

  if {[catch {find_timing_paths {*}$query -path_delay $delay -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0.0} ends]} {
    stop "$title: the search for failing paths failed: $ends"
  }
  set failing [dict create]
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} continue
    if {$key eq "crossing" && ![$path_end is_path_delay]} continue
    set slack [ps [$path_end slack]]
    if {$slack >= 0.0} continue
    set end_pin [get_full_name [$path_end pin]]
    if {![dict exists $failing $end_pin] || $slack < [dict get $failing $end_pin]} { dict set failing $end_pin $slack }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $failing]]
  lappend class_rows [list $title $worst_slack [dict size $failing] $total $start_pin $end_pin]
}

# Whole design, as sign-off reads it
set design_worst    [ps [sta::worst_slack_cmd $delay]]
set design_total    [ps [sta::total_negative_slack_cmd $delay]]
set design_failing  [sta::endpoint_violation_count $delay]

# ----------------------------------------------------------------------
# Worst core_clk endpoints
# ----------------------------------------------------------------------

# The island is the box around the eight SRAMs. A net crosses it when
# its pins lie beyond both of its west and east edges (or north and
# south).
set island_x0 inf
set island_y0 inf
set island_x1 -inf
set island_y1 -inf
foreach sram $srams {
  set box [[sta::sta_to_db_inst $sram] getBBox]
  set island_x0 [expr {min($island_x0, [$box xMin] / double($micron))}]
  set island_y0 [expr {min($island_y0, [$box yMin] / double($micron))}]
  set island_x1 [expr {max($island_x1, [$box xMax] / double($micron))}]
  set island_y1 [expr {max($island_y1, [$box yMax] / double($micron))}]
}

set clock_pin_names [dict create]
foreach pin [concat $flop_clock_pins $sram_clock_pins] { dict set clock_pin_names [get_full_name $pin] 1 }

# Routed length of a wire in database units, the sum of its segments.
# One decoder serves every wire, since deleting one from Tcl corrupts
# the heap in this release.
set wire_decoder [odb::dbWireDecoder]
proc wire_length {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set length 0
  set previous {}
  set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_starts} {
      set previous {}
    } elseif {$opcode in $points} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
  }
  return $length
}

# Routed length in um, loads and pin extent of the net that a pin drives
proc net_figures {pin} {
  global micron block
  if {[sta::Pin_is_top_level_port $pin]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set db_net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  } else {
    set db_net [sta::sta_to_db_net [sta::Pin_net $pin]]
  }
  if {$db_net eq "NULL"} { stop "no database net on [get_full_name $pin]" }
  set wire [$db_net getWire]
  if {$wire eq "NULL"} { stop "net [$db_net getName] has no routed wire" }
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs [expr {$x / double($micron)}]
    lappend ys [expr {$y / double($micron)}]
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  }
  set loads [expr {[llength $xs] - 1}]
  return [list [$db_net getName] [expr {[wire_length $wire] / double($micron)}] $loads \
               [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
               [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

proc class_of {start_pin end_pin} {
  global classes
  foreach class $classes {
    if {[lindex $class 0] ne "crossing" && [in_class [lindex $class 0] $start_pin $end_pin]} { return [lindex $class 0] }
  }
  return other
}

# Path report format as report_checks sets it
set options {-format full -fields {input_pin} -digits 2 -no_line_splits}
sta::parse_report_path_options report_checks options full 1

if {[catch {find_timing_paths -path_group core_clk -path_delay $delay -group_path_count $endpoint_count \
              -endpoint_path_count 1 -sort_by_slack} ends]} {
  stop "core_clk endpoints: the path search failed: $ends"
}
set constrained {}
foreach path_end $ends {
  if {![$path_end is_unconstrained]} { lappend constrained $path_end }
}
if {[llength $constrained] < $endpoint_count} {
  stop "core_clk endpoints: [llength $constrained] constrained $check paths found, $endpoint_count asked for"
}

# A point whose pin is on the instance of the point before it ends a cell
# arc (a stage), any other point a wire from the pin before it.
set endpoint_rows {}
foreach path_end $constrained {
  set points [get_property $path_end points]
  set stages [expr {[sta::Pin_is_top_level_port [get_property [lindex $points 0] pin]] ? 0 : 1}]
  set widest {0 none}
  set longest {}
  set previous_pin ""
  set previous_arrival 0.0
  foreach point $points {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne ""} {
      set instance          [sta::Pin_instance $pin]
      set previous_instance [sta::Pin_instance $previous_pin]
      if {![sta::Pin_is_top_level_port $pin] && ![sta::Pin_is_top_level_port $previous_pin]
          && $instance eq $previous_instance} {
        incr stages
      } else {
        set figures [net_figures $previous_pin]
        lassign $figures name length loads
        if {$loads > [lindex $widest 0]} { set widest [list $loads $name] }
        if {![llength $longest] || $length > [lindex $longest 1]} {
          set longest [concat $figures [expr {$arrival - $previous_arrival}]]
        }
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  if {![llength $longest]} { stop "core_clk endpoints: no wire on the path to [get_full_name [$path_end pin]]" }

  lassign $longest name length loads x0 x1 y0 y1 wire_delay
  set sides {}
  if {$x0 < $island_x0 && $x1 > $island_x1} { lappend sides west-east }
  if {$y0 < $island_y0 && $y1 > $island_y1} { lappend sides south-north }
  if {![llength $sides]} { set sides no }

  # Launch and capture latency as the timer's path report gives them,
  # above and below the data arrival time. An input port's launch is its
  # input delay, so it is left out.
  lassign [end_pins $path_end] start_pin end_pin
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set path_text [sta::redirect_string_end]
  set split [string first "data arrival time" $path_text]
  if {$split < 0} { stop "core_clk endpoints: no data arrival time in the path report to $end_pin" }
  set latency_line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)$}
  set launches [lmap {line value} [regexp -all -inline -line $latency_line [string range $path_text 0 $split]] {set value}]
  set captures [lmap {line value} [regexp -all -inline -line $latency_line [string range $path_text $split end]] {set value}]
  set register_start [dict exists $clock_pin_names $start_pin]
  if {[llength $launches] > 1 || [llength $captures] > 1 || ($register_start && ![llength $launches])
      || ([$path_end is_check] && ![llength $captures])} {
    stop "core_clk endpoints: [llength $launches] launch and [llength $captures] capture latencies in the path report to $end_pin"
  }
  set launch  [expr {$register_start ? [lindex $launches 0] : ""}]
  set capture [lindex $captures 0]
  set difference [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}]

  lappend endpoint_rows [list [ps [$path_end slack]] [class_of $start_pin $end_pin] $stages $widest \
    $name $length $wire_delay [join $sides ,] $launch $capture $difference $start_pin $end_pin $x0 $x1]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set text {}
lappend text "grade_plan: PASS"
lappend text "database: $::env(ODB) ([clock format [file mtime $::env(ODB)] -format {%Y-%m-%d %H:%M:%S}])"
lappend text "parasitics: extracted, $::env(SPEF)"
lappend text [format "constraints: %s, %s mode, clocks propagated, core_clk period %.1f ps" \
  $::env(SDC) $mode [get_property $core_clock period]]
lappend text "corner: $corner ($tag NLDM), $check; fakeram_256x64 typical view with the SDC's derate"
lappend text "figures in ps; failing endpoints have negative slack, each counted once with its worst path in the class"
lappend text "result: PASS when every class and section has its paths; slack is recorded here and judged by sign-off"
lappend text ""
lappend text "Design"
lappend text [format "  %-32s %9.1f" "worst $check slack" $design_worst]
lappend text [format "  %-32s %9d" "failing endpoints" $design_failing]
lappend text [format "  %-32s %9.1f" "total negative slack" $design_total]
lappend text ""
lappend text "Classes"
lappend text [format "  %-31s %-5s %-5s %9s %8s %10s  %s" class check mode slack failing TNS "worst path"]
foreach row $class_rows {
  lassign $row title slack failing total start_pin end_pin
  lappend text [format "  %-31s %-5s %-5s %9.1f %8d %10.1f  %s to %s" $title $check $mode $slack $failing $total $start_pin $end_pin]
}
lappend text ""
lappend text [format "Worst %d core_clk endpoints, %s" $endpoint_count $check]
lappend text [format "  island: x %.1f to %.1f um, y %.1f to %.1f um (box of the %d SRAMs)" \
  $island_x0 $island_x1 $island_y0 $island_y1 [llength $srams]]
lappend text "  stages: cells on the data path, the launching register or SRAM included"
lappend text "  fanout: most loads on one net of the path; longest net: routed length, its delay on the path, sides of the island its pins reach"
lappend text "  clock: launch and capture latency, capture less launch"
lappend text [format "  %2s %8s %-11s %6s %6s %8s %7s %-11s %7s %7s %7s" \
  "#" slack class stages fanout "net um" "net ps" across launch capture skew]
set rank 0
foreach row $endpoint_rows {
  lassign $row slack key stages widest name length wire_delay sides launch capture difference start_pin end_pin x0 x1
  incr rank
  lappend text [format "  %2d %8.1f %-11s %6d %6d %8.1f %7.1f %-11s %7s %7s %7s" $rank $slack $key $stages \
    [lindex $widest 0] $length $wire_delay $sides [figure $launch] [figure $capture] [figure $difference]]
  lappend text [format "     %-13s %s" start $start_pin]
  lappend text [format "     %-13s %s" end $end_pin]
  lappend text [format "     %-13s %s, pins at x %.1f to %.1f um" "longest net" $name $x0 $x1]
  lappend text [format "     %-13s %s" "widest net" [lindex $widest 1]]
}

# Worst endpoint's path in the timer's own form
sta::redirect_string_begin
report_checks -path_group core_clk -path_delay $delay -format full -fields {input_pin fanout} -digits 2
set path_text [string trim [sta::redirect_string_end]]
if {$path_text eq ""} { stop "no path report for the worst core_clk endpoint" }
lappend text ""
lappend text "Worst core_clk path"
lappend text $path_text

set file [open $report_path w]
puts $file [join $text "\n"]
close $file
puts [join $text "\n"]

set summary [format "%s %s at %s: worst %.1f ps, %d failing endpoints, TNS %.1f ps" \
  $mode $check $corner $design_worst $design_failing $design_total]
puts "PASS  grade_plan  $summary"
exit 0
