# ----------------------------------------------------------------------
# view_sdc.tcl
# Mode constraints with port delays as plain numbers
# ----------------------------------------------------------------------

# Sourced by views.tcl once the mode's SDC has been read, with the
# view_sdc_ variables set. A port delay that counts from a register's
# clock pin (at_mean_arrival) takes that pin's arrival in this session,
# the late one for -max and the early one for -min, which is how the timer
# itself counts a reference pin.

set view_sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_clock_groups set_timing_derate set_case_analysis
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout
}
set view_sdc_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

set view_sdc_recorded   {}
set view_sdc_references {}

proc view_sdc_record {line command args} {
  lappend ::view_sdc_recorded [list $line $command $args]
}

# The reference pin goes into the record by name; its object is kept
# here for the arrival queries below.
proc view_sdc_reference {clock} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "at_mean_arrival $clock gave no reference pin ($words): no built clock tree to resolve against"
  }
  set pin  [lindex $words $index+1]
  set name [get_full_name $pin]
  dict set ::view_sdc_references $name $pin
  return [lreplace $words $index+1 $index+1 $name]
}

# ----------------------------------------------------------------------
# Second reading
# ----------------------------------------------------------------------

# The SDC is read again in an interpreter of its own, which records each
# constraint with loops unrolled and object queries kept as text.
set recorder [interp create]
$recorder alias record          view_sdc_record
$recorder alias at_mean_arrival view_sdc_reference
$recorder eval [list set ::clock_tree_built 1]
$recorder eval [list set ::helper $view_sdc_helper]
$recorder eval [list set ::commands $view_sdc_commands]
$recorder eval [list set ::queries $view_sdc_queries]
$recorder eval {
  # A query inside another stays a command substitution, unquoted.
  proc query_text {query arguments} {
    set words [list $query]
    foreach argument $arguments {
      if {[regexp {^\[(get|all)_\w+( .*)?\]$} $argument]} {
        lappend words $argument
      } else {
        lappend words [list $argument]
      }
    }
    return "\[[join $words " "]\]"
  }
  foreach query $::queries {
    proc $query args [format {return [query_text %s $args]} $query]
  }
  foreach command $::commands {
    proc $command args [format {
      set frame [info frame -1]
      if {![dict exists $frame line]} { error "%s has no source line" }
      record [dict get $frame line] %s {*}$args
    } $command $command]
  }

  # The helper is what the resolved delays replace.
  rename source builtin_source
  proc source {path} {
    if {$path ne $::helper} { error "the SDC sources $path, which a standalone SDC cannot" }
  }
}
$recorder eval [list builtin_source $view_sdc_source]
interp delete $recorder

# ----------------------------------------------------------------------
# Sections and comments of the source
# ----------------------------------------------------------------------

set source_file [open $view_sdc_source]
set source_lines [linsert [split [read $source_file] \n] 0 ""]
close $source_file

# Line numbers count from 1. A ruled title is a rule, a comment and a rule.
set rule {^# -{20,}$}
set title_of {}
set title ""
for {set number 1} {$number < [llength $source_lines]} {incr number} {
  if {[regexp $rule [lindex $source_lines $number]]
      && [regexp $rule [lindex $source_lines $number+2]]
      && [regexp {^# (.+)$} [lindex $source_lines $number+1] -> heading]} {
    set title $heading
    dict set title_of $number      RULE
    dict set title_of [expr {$number + 1}] RULE
    dict set title_of [expr {$number + 2}] RULE
    incr number 2
    continue
  }
  dict set title_of $number $title
}

# The nearest block of comment lines above a line, within its section
proc view_sdc_comment {number} {
  set lines $::source_lines
  for {set above [expr {$number - 1}]} {$above > 0} {incr above -1} {
    if {[dict get $::title_of $above] eq "RULE"} { return {} }
    if {[regexp {^\s*#} [lindex $lines $above]]} break
  }
  if {$above <= 0} { return {} }
  set block {}
  while {$above > 0 && [dict get $::title_of $above] ne "RULE"
         && [regexp {^\s*(#.*)$} [lindex $lines $above] -> text]} {
    set block [linsert $block 0 $text]
    incr above -1
  }
  return [list [expr {$above + 1}] $block]
}

# ----------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------

proc view_sdc_words {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[regexp {^\[(get|all)_\w+( .*)?\]$} $argument]} {
      lappend words $argument
    } else {
      lappend words [list $argument]
    }
  }
  return [join $words " "]
}

# A port delay with a reference pin becomes one statement for each side,
# with the pin's arrival added to an input delay or taken from an output
# delay. Returns {statement note} pairs.
proc view_sdc_statements {command arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  if {$command ni {set_input_delay set_output_delay} || $index < 0} {
    return [list [list [view_sdc_words $command $arguments] ""]]
  }
  if {"-clock_fall" in $arguments} { error "$command -clock_fall with a reference pin: $arguments" }
  set pin [dict get $::view_sdc_references [lindex $arguments $index+1]]
  set arguments [lreplace $arguments $index $index+1]

  set sides {}
  foreach side {max min} {
    if {"-$side" in $arguments} { lappend sides $side }
  }
  if {![llength $sides]} { set sides {max min} }
  set arguments [lsearch -all -inline -not -regexp $arguments {^-(max|min)$}]

  set delay_index -1
  for {set word 0} {$word < [llength $arguments]} {incr word} {
    if {[lindex $arguments $word] eq "-clock"} { incr word; continue }
    if {[string is double -strict [lindex $arguments $word]]} { set delay_index $word; break }
  }
  if {$delay_index < 0} { error "no delay in $command $arguments" }
  set delay [lindex $arguments $delay_index]

  set statements {}
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival]} { error "no $side arrival at [get_full_name $pin]" }
    if {$command eq "set_input_delay"} {
      set resolved [expr {$delay + $arrival}]
      set note [format "%s + %.3f" $delay $arrival]
    } else {
      set resolved [expr {$delay - $arrival}]
      set note [format "%s - %.3f" $delay $arrival]
    }
    set words [lreplace $arguments $delay_index $delay_index -$side [format %.3f $resolved]]
    lappend statements [list [view_sdc_words $command $words] $note]
  }
  return $statements
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set output [open $view_sdc_output w]
set name   [file tail $view_sdc_output]
set mode_name [dict get {func Functional shift "Scan shift"} $view_sdc_mode]
puts $output "# [string repeat - 70]"
puts $output "# $name"
puts $output "# $mode_name mode of argyle_ser at the $view_sdc_corner corner"
puts $output "# [string repeat - 70]"
puts $output ""

# Header paragraphs, wrapped at 72 columns
proc view_sdc_paragraph {output text} {
  set line "#"
  foreach word [split $text] {
    if {$word eq ""} continue
    if {[string length "$line $word"] > 72} {
      puts $output $line
      set line "#"
    }
    append line " $word"
  }
  puts $output $line
}

view_sdc_paragraph $output "Written by flow/views.tcl from $view_sdc_origin, not to be edited.\
  Every port delay that the source counts from the mean clock arrival at the port registers\
  (at_mean_arrival) is given here from the clock's edge at its port. The register pin nearest\
  the mean of each clock is listed below with its arrival at this corner. Its late arrival is\
  added to every -max input delay and taken from every -max output delay, and its early arrival\
  likewise for -min. The note after each delay shows the sum. The numbers hold for this corner\
  and this layout only."
puts $output "#"
puts $output [format "#   %-10s %10s %10s  %s" Clock "Early (ps)" "Late (ps)" "Register pin"]
set listed {}
foreach entry $view_sdc_recorded {
  lassign $entry line command arguments
  set index [lsearch -exact $arguments -reference_pin]
  if {$index < 0} continue
  set pin_name [lindex $arguments $index+1]
  set clock    [lindex $arguments [lsearch -exact $arguments -clock]+1]
  if {[dict exists $listed $clock,$pin_name]} continue
  dict set listed $clock,$pin_name 1
  set pin [dict get $view_sdc_references $pin_name]
  puts $output [format "#   %-10s %10.3f %10.3f  %s" $clock \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $pin_name]
}

set last_title   ""
set last_comment ""
set first        1
foreach entry $view_sdc_recorded {
  lassign $entry line command arguments
  set title [dict get $title_of $line]
  if {$title ne $last_title && $title ne "RULE"} {
    puts $output ""
    puts $output "# [string repeat - 70]"
    puts $output "# $title"
    puts $output "# [string repeat - 70]"
    puts $output ""
    set last_title $title
    set last_comment ""
    set first 1
  }
  set comment [view_sdc_comment $line]
  if {[llength $comment] && [lindex $comment 0] ne $last_comment} {
    if {!$first} { puts $output "" }
    foreach text [lindex $comment 1] { puts $output $text }
    set last_comment [lindex $comment 0]
  }
  set first 0
  foreach statement [view_sdc_statements $command $arguments] {
    lassign $statement text note
    if {$note eq ""} {
      puts $output $text
    } else {
      puts $output "$text ;# $note"
    }
  }
}
close $output
puts "view_sdc: wrote $view_sdc_output, [llength $view_sdc_recorded] constraints, [dict size $view_sdc_references] reference pins"
