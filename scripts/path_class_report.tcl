# ----------------------------------------------------------------------
# path_class_report.tcl
# Worst setup and hold path of each path class
# ----------------------------------------------------------------------

# Run in openroad with ODB set, on a database with built trees. SPEF names
# extracted parasitics; without it parasitics are estimated from
# placement. REPORT names the report file. Setup is timed at the slow
# corner and hold at the fast one, each in a session of its own (this
# script again, with CORNER set), for the reason given in
# gray_bus_report.tcl.

set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/path_classes.txt"}]
set flow_home   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set sdc_path    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

# Key, title and checks of each class. The crossings have no hold
# relation (set_false_path -hold in the SDC).
set classes {
  {register    "core_clk register to register" {setup hold}}
  {sram_read   "SRAM read"                     {setup hold}}
  {sram_input  "SRAM inputs"                   {setup hold}}
  {port_input  "port inputs"                   {setup hold}}
  {port_output "port outputs"                  {setup hold}}
  {crossing    "crossings under max delay"     {setup}}
}

proc stop {message} {
  global report_path
  set file [open $report_path w]
  puts $file "path_classes: FAIL\nreason: $message"
  close $file
  puts "FAIL  path_classes  $message"
  exit 1
}

# ----------------------------------------------------------------------
# Path report
# ----------------------------------------------------------------------

# Terms of arrival and required time as the timer's full path report
# names them
set term_names {
  "clock source latency"             "source latency"
  "clock network delay (propagated)" "clock latency"
  "clock network delay (ideal)"      "ideal clock latency"
  "input external delay"             "input delay"
  "output external delay"            "output delay"
  "clock uncertainty"                "uncertainty"
  "clock reconvergence pessimism"    "pessimism"
  "library setup time"               "setup"
  "library hold time"                "hold"
  "library recovery time"            "recovery"
  "library removal time"             "removal"
  "max_delay"                        "max delay"
  "min_delay"                        "min delay"
}

# Reads one path of report_checks -format full -fields input_pin into a
# dict: header, the terms of arrival and required time, and the data
# path's cell and wire delays. A pin whose instance is that of the pin
# before it ends a cell arc, any other pin a wire. Each sum is held to
# the report's own total, so a line read wrongly stops the report.
proc read_path {text title delay} {
  global term_names
  set path [dict create arrival_terms {} required_terms {} cells {} wires {} stages 0]
  set section header
  set sum 0.0
  set count 0
  set previous_instance ""
  foreach line [split $text "\n"] {
    set line [string trimright $line]
    if {$line eq "" || [regexp {^-+$} $line]} continue

    if {$section eq "header"} {
      if {[regexp {^(Startpoint|Endpoint): (\S+) \((.*)\)$} $line -> field name kind]} {
        dict set path [string tolower $field] $name
        dict set path [string tolower $field]_kind $kind
      } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
        dict set path group $group
      } elseif {[regexp {^Path Type: (\S+)$} $line -> type]} {
        if {$type ne $delay} { stop "$title: a $type path where $delay was asked for" }
      } elseif {[regexp {^\s*Delay\s+Time\s+Description$} $line]} {
        set section launch
      } else {
        stop "$title: unparsed header line: $line"
      }
      continue
    }

    if {$section eq "summary"} {
      if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
        dict set path slack $slack
        set section done
      } elseif {![regexp {^\s*-?[0-9.]+\s+data (arrival|required) time$} $line]} {
        stop "$title: unparsed summary line: $line"
      }
      continue
    }
    if {$section eq "done"} { stop "$title: unparsed line after the slack: $line" }

    # Totals of the launch and capture sections
    if {[regexp {^\s*(-?[0-9.]+)\s+data (arrival|required) time$} $line -> time which]} {
      set expected [dict get {launch arrival capture required} $section]
      if {$which ne $expected} { stop "$title: $which time where $expected time was expected" }
      if {abs($sum - $time) > 0.006 * ($count + 1)} {
        stop "$title: the $which time's lines add up to $sum, not $time"
      }
      dict set path $which $time
      set section [dict get {launch capture capture summary} $section]
      set sum 0.0
      set count 0
      continue
    }

    # Pins. The capture clock pin carries its time alone.
    if {[regexp {^\s*(?:(-?[0-9.]+)\s+)?(-?[0-9.]+)\s+[v^]\s+(\S+) \(([^)]*)\)$} $line -> increment time pin owner]} {
      if {$section eq "capture"} {
        if {$increment ne "" || abs($time - $sum) > 0.006 * ($count + 1)} {
          stop "$title: unparsed capture clock line: $line"
        }
        continue
      }
      if {$increment eq ""} { stop "$title: no delay on the data path line: $line" }
      set sum [expr {$sum + $increment}]
      incr count
      set instance [expr {[string first / $pin] < 0 ? "" : [string range $pin 0 [string last / $pin]-1]}]
      if {![dict exists $path start_pin]} {
        dict set path start_pin $pin
        if {$owner eq "in"} { dict lappend path cells [list $increment "$pin (driving cell)"] }
      } elseif {$instance ne "" && $instance eq $previous_instance} {
        dict lappend path cells [list $increment "$pin ($owner)"]
        dict incr path stages
      } else {
        dict lappend path wires [list $increment "$pin ($owner)"]
      }
      dict set path end_pin $pin
      set previous_instance $instance
      continue
    }

    # Clock edges and the other terms
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(\S.*)$} $line -> increment time label]} {
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $label -> edge]} {
        set term "$edge edge"
      } elseif {[dict exists $term_names $label]} {
        set term [dict get $term_names $label]
      } else {
        stop "$title: unparsed line: $line"
      }
      set sum [expr {$sum + $increment}]
      incr count
      dict lappend path [dict get {launch arrival_terms capture required_terms} $section] [list $term $increment]
      continue
    }
    stop "$title: unparsed line: $line"
  }
  if {$section ne "done"} { stop "$title: the path report ends before its slack" }
  foreach field {startpoint endpoint group start_pin end_pin arrival required slack} {
    if {![dict exists $path $field]} { stop "$title: no $field in the path report" }
  }
  return $path
}

# ----------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  if {![dict exists {slow SS fast FF} $corner]} { stop "unknown corner $corner" }
  set tag   [dict get {slow SS fast FF} $corner]
  set check [dict get {slow setup fast hold} $corner]
  set delay [dict get {slow max fast min} $corner]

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

  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc_path} message]} { stop "cannot read $sdc_path: $message" }

  # Start and end pins of the classes
  set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
  if {![llength $srams]} { stop "no fakeram_256x64 instances in $::env(ODB)" }
  set sram_names [dict create]
  foreach sram $srams { dict set sram_names [get_full_name $sram] 1 }
  set core_clock [get_clocks -quiet core_clk]
  if {![llength $core_clock]} { stop "no clock core_clk in $sdc_path" }

  set flop_clock_pins {}
  foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
    if {![dict exists $sram_names [get_full_name [get_cells -of_objects $pin]]]} { lappend flop_clock_pins $pin }
  }
  set flop_data_pins {}
  foreach pin [all_registers -clock $core_clock -edge_triggered -data_pins] {
    if {![dict exists $sram_names [get_full_name [get_cells -of_objects $pin]]]} { lappend flop_data_pins $pin }
  }

  # Key, query switch and pins of each class's ends. The SDC's max delay
  # paths form their own path group, which also holds the reset ports'
  # bound; starting from register clock pins keeps the crossings and
  # leaves the ports to their own class.
  set sides [list \
    register    -from $flop_clock_pins \
    register    -to   $flop_data_pins \
    sram_read   -from [get_pins -of_objects $srams -filter "direction == input && name == clk"] \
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

  # Path report format as report_checks sets it
  set options {-format full -fields {input_pin} -digits 2 -no_line_splits}
  sta::parse_report_path_options report_checks options full 1

  set lines {}
  foreach class $classes {
    lassign $class key title checks
    if {$check ni $checks} continue

    if {[catch {find_timing_paths {*}[dict get $queries $key] -path_delay $delay \
                  -group_path_count 1 -endpoint_path_count 1} ends]} {
      stop "$title: the path search failed: $ends"
    }
    set worst ""
    foreach path_end $ends {
      if {[$path_end is_unconstrained]} continue
      if {$key eq "crossing" && ![$path_end is_path_delay]} continue
      if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    if {$worst eq ""} { stop "$title: no $check path found at the $corner corner" }

    sta::redirect_string_begin
    sta::report_path_end $worst
    set path [read_path [sta::redirect_string_end] $title $delay]

    # The reported path must begin and end where the class says.
    foreach {switch field} {-from start_pin -to end_pin} {
      if {![dict exists $ends_allowed $key $switch]} continue
      if {![dict exists $ends_allowed $key $switch [dict get $path $field]]} {
        stop "$title: the worst $check path's [string range $field 0 end-4] [dict get $path $field] is not in the class"
      }
    }
    lappend lines [list $key $check $path]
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
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && ![file readable $::env(SPEF)]} {
  stop "cannot read SPEF = $::env(SPEF)"
}

source [file dirname [info script]]/corner_sessions.tcl
set results [corner_sessions path_classes $report_path [ord::thread_count] 1800]

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

proc term_sum {terms names} {
  set sum 0.0
  foreach term $terms {
    if {[lindex $term 0] in $names} { set sum [expr {$sum + [lindex $term 1]}] }
  }
  return $sum
}

proc arc_sum {arcs} {
  return [tcl::mathop::+ 0.0 {*}[lmap arc $arcs {lindex $arc 0}]]
}

proc largest {arcs} {
  if {![llength $arcs]} { return {0.0 none} }
  return [lindex [lsort -real -decreasing -index 0 $arcs] 0]
}

set table {}
set details {}
set violations 0
set number 0
lappend table [format "%-31s %-5s %-6s %9s %8s %6s  %s" class check corner slack skew stages endpoint]
foreach class $classes {
  lassign $class key title checks
  incr number
  foreach check $checks {
    set corner [dict get {setup slow hold fast} $check]
    set tag    [dict get {slow SS fast FF} $corner]
    set found  {}
    foreach row [dict get $results $corner] {
      if {[llength $row] != 3} { stop "unparsed $corner line: $row" }
      if {[lindex $row 0] eq $key && [lindex $row 1] eq $check} { set found [lindex $row 2] }
    }
    if {![llength $found]} { stop "$title: no $check path from the $corner corner" }
    set path $found
    if {[catch {dict size $path}]} { stop "unparsed $corner figures of $title" }
    foreach field {start_pin startpoint_kind end_pin endpoint_kind group stages arrival_terms required_terms cells wires} {
      if {![dict exists $path $field]} { stop "$title $check: no $field in the $corner figures" }
    }
    foreach field {slack arrival required} {
      if {![dict exists $path $field] || ![string is double -strict [dict get $path $field]]} {
        stop "$title $check: unparsed $field"
      }
    }

    set slack    [dict get $path slack]
    set arrival  [dict get $path arrival]
    set required [dict get $path required]
    set computed [expr {$check eq "setup" ? $required - $arrival : $arrival - $required}]
    if {abs($computed - $slack) > 0.02} { stop "$title $check: slack $slack against $computed from the path's times" }
    if {$slack < 0} { incr violations }

    set launch_latency  [term_sum [dict get $path arrival_terms]  {"clock latency" "ideal clock latency" "source latency"}]
    set capture_latency [term_sum [dict get $path required_terms] {"clock latency" "ideal clock latency" "source latency"}]
    set launch_clocked  [expr {[lsearch -index 0 [dict get $path arrival_terms] "*clock latency"] >= 0}]
    set capture_clocked [expr {[lsearch -index 0 [dict get $path required_terms] "*clock latency"] >= 0}]
    set skew [expr {$launch_clocked && $capture_clocked ? [format %+.1f [expr {$capture_latency - $launch_latency}]] : "none"}]

    set cell_total [arc_sum [dict get $path cells]]
    set wire_total [arc_sum [dict get $path wires]]
    lassign [largest [dict get $path cells]] cell_delay cell_name
    lassign [largest [dict get $path wires]] wire_delay wire_name

    lappend table [format "%-31s %-5s %-6s %9.1f %8s %6d  %s" $title $check $tag $slack $skew \
      [dict get $path stages] [dict get $path end_pin]]

    set arrival_text  [lmap term [dict get $path arrival_terms] {format "%s %.1f" {*}$term}]
    lappend arrival_text [format "data path %.1f" [expr {$cell_total + $wire_total}]]
    set required_text [lmap term [dict get $path required_terms] {format "%s %.1f" {*}$term}]
    lappend details ""
    lappend details [format "%d. %s, %s at %s (%s)" $number $title $check $corner $tag]
    lappend details [format "   %-10s %s (%s)" start [dict get $path start_pin] [dict get $path startpoint_kind]]
    lappend details [format "   %-10s %s (%s)" end [dict get $path end_pin] [dict get $path endpoint_kind]]
    lappend details [format "   %-10s %.1f ps %s, path group %s" slack $slack [expr {$slack < 0 ? "VIOLATED" : "met"}] [dict get $path group]]
    lappend details [format "   %-10s %.1f = %s" arrival $arrival [join $arrival_text " + "]]
    lappend details [format "   %-10s %.1f = %s" required $required [join $required_text " + "]]
    lappend details [format "   %-10s %s" skew [expr {$skew eq "none" ? "none, the bound leaves clock latency out" : "$skew ps, capture less launch clock latency"}]]
    set stages [dict get $path stages]
    lappend details [format "   %-10s %.1f ps in %d %s, cells %.1f, wires %.1f" "data path" \
      [expr {$cell_total + $wire_total}] $stages [expr {$stages == 1 ? "stage" : "stages"}] $cell_total $wire_total]
    lappend details [format "   %-10s cell %.1f at %s" largest $cell_delay $cell_name]
    lappend details [format "   %-10s wire %.1f to %s" "" $wire_delay $wire_name]
  }
}

set parasitics [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? "extracted, $::env(SPEF)" : "estimated from placement (no SPEF)"}]
set text {}
lappend text "path_classes: PASS"
lappend text "database: $::env(ODB) ([clock format [file mtime $::env(ODB)] -format {%Y-%m-%d %H:%M:%S}])"
lappend text "parasitics: $parasitics"
lappend text "constraints: $sdc_path, functional mode, clocks propagated"
lappend text "corners: setup at slow = SS NLDM, hold at fast = FF NLDM, each in its own session; fakeram_256x64 typical view with the SDC's derate"
lappend text "paths: the worst of each class, by the timer's slack; figures in ps"
lappend text "classes:"
lappend text "  core_clk register to register  core_clk flop clock pins to core_clk flop data pins, SRAMs left out"
lappend text "                                 (the data pins include SI, whose checks hold in every mode)"
lappend text "  SRAM read                      from the fakeram_256x64 clk pins"
lappend text "  SRAM inputs                    to the fakeram_256x64 address, data, write and chip enables"
lappend text "  port inputs                    from every input port but the clocks"
lappend text "  port outputs                   to every output port"
lappend text "  crossings under max delay      the SDC's max delay path group from register clock pins (hold is false)"
lappend text "stages: cells on the data path, the launching register or SRAM included"
lappend text "skew: capture less launch clock latency, before reconvergence pessimism; positive helps setup and costs hold"
lappend text "result: PASS when every class has its worst path at its corner; slack is recorded here and judged by sign-off"
lappend text ""
lappend text {*}$table
lappend text {*}$details
set file [open $report_path w]
puts $file [join $text "\n"]
close $file
puts [join $text "\n"]

puts "PASS  path_classes  [expr {[llength $table] - 1}] worst paths in [llength $classes] classes, $violations with negative slack, $parasitics"
exit 0
