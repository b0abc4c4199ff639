# ----------------------------------------------------------------------
# check_views.tcl
# Hand-off SDC and timing model read back in OpenSTA
# ----------------------------------------------------------------------

# Run in sta with VIEWS, CHECK and CORNER set. CHECK is sdc (with MODE
# and SIGNOFF_REPORT), flat or model; model reads the port slacks that
# flat and the functional sdc check wrote, and the margins named by
# MODEL_MARGIN. CHECK lef runs in openroad, with ODB naming the database
# that the views were written from. Every check prints one line; any
# failure, a missing input or a line that cannot be read ends the run
# with exit status 1.

set failures 0

proc report {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failures
  }
}

proc stop {message} {
  puts "FAIL  check_views              $message"
  exit 1
}

foreach variable {VIEWS CHECK} {
  if {![info exists ::env($variable)]} { stop "$variable is not set" }
}
set views  $::env(VIEWS)
set check  $::env(CHECK)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$check ni {sdc flat model lef}} { stop "CHECK = $check is none of sdc, flat, model, lef" }
if {$corner ni {slow fast}} { stop "CORNER = $corner is neither slow nor fast" }
set flow_home  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports/views"}]
file mkdir $report_dir

proc need {path} {
  if {![file readable $path]} { stop "cannot read $path" }
  return $path
}

# ----------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------

# Every Vt of the kit is read; the SRAM's view is typical only and
# stands in at both corners.
set tag     [dict get {slow SS fast FF} $corner]
set library $flow_home/platforms/asap7/lib/NLDM
if {$check ne "lef"} {
  foreach vt {RVT LVT SLVT} {
    foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty [need $library/asap7sc7p5t_$pattern]
    }
  }
  read_liberty [need $library/fakeram_256x64.lib]
}

# The crossings join clocks without a common period, which the timer
# reports once for every path it searches. Plain sta has no filter.
if {[info commands suppress_message] ne ""} { suppress_message STA 1010 }

# ----------------------------------------------------------------------
# Statements of an SDC
# ----------------------------------------------------------------------

# The SDC is evaluated in an interpreter of its own, in which an object
# query returns {QUERY command arguments} and every other command records
# itself. A command that is not SDC stops the evaluation.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_clock_groups set_timing_derate set_case_analysis
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout
}
set sdc_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

proc sdc_statements {path} {
  set reader [interp create]
  $reader eval [list set ::commands $::sdc_commands]
  $reader eval [list set ::queries $::sdc_queries]
  $reader eval {
    set ::statements {}
    foreach query $::queries {
      proc $query args [format {return [list QUERY %s {*}$args]} $query]
    }
    foreach command $::commands {
      proc $command args [format {lappend ::statements [list %s $args]} $command]
    }
    rename source builtin_source
    foreach command {exec open file cd} { rename $command {} }
  }
  if {[catch {$reader eval [list builtin_source $path]} message]} {
    interp delete $reader
    error "$path: $message"
  }
  set statements [$reader eval {set ::statements}]
  interp delete $reader
  return $statements
}

proc is_query {word} {
  return [expr {[llength $word] >= 2 && [lindex $word 0] eq "QUERY"}]
}

# The objects of a query, with any query in its arguments run first.
# The get_ commands run quiet: an empty match is counted by the caller,
# and sta stops with a Tcl error when it warns from inside a proc of its
# command file.
proc run_query {word} {
  set arguments [lmap argument [lrange $word 2 end] {
    expr {[is_query $argument] ? [run_query $argument] : $argument}
  }]
  set command [lindex $word 1]
  if {[string match get_* $command]} { set arguments [linsert $arguments 0 -quiet] }
  return [$command {*}$arguments]
}

# A slack that the timer gives as a number (no path gives INF)
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc port_slacks {path} {
  set file [open $path w]
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    set object [get_ports $port]
    if {[sta::is_clock_src [sta::get_port_pin_error port $object]]} continue
    puts $file [format "%s\t%s\t%s" $port [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $file
}

# ----------------------------------------------------------------------
# Mode SDC read back
# ----------------------------------------------------------------------

if {$check eq "sdc"} {
  foreach variable {MODE SIGNOFF_REPORT} {
    if {![info exists ::env($variable)]} { stop "$variable is not set" }
  }
  set mode    $::env(MODE)
  set sdc     [need $views/argyle_ser_${mode}_$corner.sdc]
  set netlist [need $views/argyle_ser.v]
  set spef    [need $views/argyle_ser_$corner.spef]
  set signoff_file [open [need $::env(SIGNOFF_REPORT)]]
  set signoff [read $signoff_file]
  close $signoff_file

  read_verilog $netlist
  if {![link_design argyle_ser]} { stop "cannot link argyle_ser from $netlist" }
  read_spef $spef

  # Every loaded net of the netlist has parasitics in the corner's SPEF.
  set annotation_path $report_dir/annotation_${mode}_$corner.txt
  report_parasitic_annotation -report_unannotated > $annotation_path
  set annotation_file [open $annotation_path]
  set annotation [read $annotation_file]
  close $annotation_file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    stop "no count of unannotated drivers in $annotation_path"
  }
  # A clock tree's dummy loads drive no net and need no parasitics.
  set unannotated {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [[get_pins $name] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  report spef_annotation [expr {![llength $unannotated]}] \
    "[llength $unannotated] loaded nets without parasitics ([expr {$listed - [llength $unannotated]}] drivers of no load), [file tail $spef]"

  # A standalone SDC names no helper and no reference pin.
  set sdc_file [open $sdc]
  set sdc_text [regsub -all -line {#.*$} [read $sdc_file] {}]
  close $sdc_file
  set foreign [regexp -all -inline {\m(source|at_mean_arrival|mean_clock_arrival|-reference_pin)\M} $sdc_text]
  report standalone [expr {![llength $foreign]}] \
    [expr {[llength $foreign] ? "names [lsort -unique $foreign]" : "[file tail $sdc] names no helper or reference pin"}]

  if {[catch {read_sdc $sdc} message]} { stop "read_sdc $sdc: $message" }
  if {[catch {sdc_statements $sdc} statements]} { stop $statements }

  # Queries are run again one by one after the whole file has been read,
  # so that a clock named later is found too.
  set queries {}
  foreach statement $statements {
    foreach word [lindex $statement 1] {
      if {[is_query $word]} { dict set queries $word 1 }
    }
  }
  set unmatched {}
  foreach word [dict keys $queries] {
    if {![llength [run_query $word]]} { lappend unmatched [lrange $word 1 end] }
  }
  report objects [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] queries match nothing: [lrange $unmatched 0 3]" \
                                : "[dict size $queries] queries in [llength $statements] statements, each matches"}]

  set setup_path $report_dir/check_setup_${mode}_$corner.txt
  check_setup -verbose > $setup_path
  set setup_file [open $setup_path]
  set setup_lines [split [string trim [read $setup_file]] \n]
  close $setup_file

  set open_items {}
  set heading ""
  foreach line $setup_lines {
    if {[regexp {^Warning: (.*)$} $line -> heading]} continue
    set item [string trim $line]
    if {$item eq ""} continue
    lappend open_items "$item ($heading)"
  }
  if {[llength $setup_lines] && ![regexp {^Warning: } [lindex $setup_lines 0]]} {
    stop "cannot read check_setup's report $setup_path"
  }
  report constrained [expr {![llength $open_items]}] \
    [expr {[llength $open_items] ? "[llength $open_items] open: [lrange $open_items 0 2] (see $setup_path)" \
      : "check_setup finds no unconstrained endpoint, unclocked register or port without delay"}]

  # ----------------------------------------------------------------------
  # Slacks against the sign-off's
  # ----------------------------------------------------------------------

  # Sign-off times the same layout with its own extraction (same rules)
  # and the source SDC; the resolved delays are written to 1 fs. Its
  # figures are given to 1 fs and its item texts to five significant
  # figures, 0.05 ps at most here.
  set tolerance 0.5

  proc signoff_figure {key} {
    if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $::signoff -> value]} { stop "no figure $key in the sign-off report" }
    return [expr {$value * 1000.0}]
  }
  proc signoff_item {name} {
    if {![regexp "\"name\": \"$name\",\[^\}\]*?\"text\": \"(\[-0-9.eE+\]+) ns" $::signoff -> value]} {
      stop "no item $name in the sign-off report"
    }
    return [expr {$value * 1000.0}]
  }
  proc compare {name ours theirs} {
    set difference [expr {$ours - $theirs}]
    report $name [expr {abs($difference) <= $::tolerance}] \
      [format "%.3f ps, sign-off %.3f ps, difference %+.3f ps (at most %.1f)" $ours $theirs $difference $::tolerance]
  }

  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  compare setup_slack $worst_setup [signoff_figure setup_slack_${mode}_${tag}_ns]
  compare hold_slack  $worst_hold  [signoff_figure hold_slack_${mode}_${tag}_ns]

  # The worst of path ends, one for each path group, of one check role
  proc worst_end {ends {role ""}} {
    set worst ""
    foreach end $ends {
      if {$role ne "" && [$end check_role] ne $role} continue
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { stop "no path end[expr {$role eq "" ? "" : " of role $role"}]" }
    return $worst
  }

  foreach {item side} {output_setup max output_hold min} {
    compare $item [worst_end [find_timing_paths -to [all_outputs] -path_delay $side]] \
      [signoff_item $item/$mode/$tag]
  }

  set asynchronous {}
  foreach name {SETN RESETN} {
    lappend asynchronous {*}[get_pins -quiet -of_objects [all_registers] -filter "name == $name"]
  }
  compare recovery [worst_end [find_timing_paths -to $asynchronous -path_delay max] recovery] \
    [signoff_item recovery/$mode/$tag]

  # Port slacks with the SDC as handed off, derates included, for the
  # model check to show the margin that the model does not carry
  if {$mode eq "func"} { port_slacks $report_dir/model_derated_$corner.tsv }
}

# ----------------------------------------------------------------------
# Port slacks, flat and through the model
# ----------------------------------------------------------------------

# Both sides take the functional SDC of the corner without derates,
# because OpenSTA sets derates aside while it writes a model. The wrapper
# takes the statements that name only ports and clocks.
if {$check in {flat model}} {
  set sdc [need $views/argyle_ser_func_$corner.sdc]
  set flat_path $report_dir/model_flat_$corner.tsv
}

if {$check eq "flat"} {
  read_verilog [need $views/argyle_ser.v]
  if {![link_design argyle_ser]} { stop "cannot link argyle_ser" }
  read_spef [need $views/argyle_ser_$corner.spef]
  if {[catch {read_sdc $sdc} message]} { stop "read_sdc $sdc: $message" }
  unset_timing_derate
  port_slacks $flat_path
  puts "PASS  flat_port_slacks         [file tail $flat_path]"
}

# The model's port slacks must be within these many ps of the flat ones.
# Setup: the model's arcs are scalars taken with an ideal edge at every
# port, the clock ports too, while both sides here drive the ports through
# BUFx2 (about 55 ps of slew into a clock port), which moves the first
# gate and the first clock buffer by a few ps. Hold: the kit gives pin
# capacitance as a range and the early analysis takes its low end, which
# makes flat early delays some 5% shorter than late ones; the model's
# clock-to-output arcs are written from the late analysis alone, so its
# hold slack at an output exceeds the flat one by that spread.
set model_tolerance {setup 5.0 hold 25.0}

if {$check eq "model"} {
  if {![info exists ::env(WRAPPER)]} { stop "WRAPPER is not set" }
  set model [need $views/argyle_ser_$corner.lib]
  if {[catch {read_liberty $model} message]} { stop "read_liberty $model: $message" }
  read_verilog [need $::env(WRAPPER)]
  if {![link_design model_wrapper]} { stop "cannot link model_wrapper around the model" }

  if {[catch {sdc_statements $sdc} statements]} { stop $statements }
  set applied 0
  set static  {}
  set no_hold {}
  set bounded {}
  foreach statement $statements {
    lassign $statement command arguments
    if {$command eq "set_timing_derate"} continue
    set words [list $command]
    set port_level 1
    foreach word $arguments {
      if {![is_query $word]} { lappend words $word; continue }
      if {[lindex $word 1] ni {get_ports get_clocks all_inputs all_outputs all_clocks}} { set port_level 0; break }
      set objects [run_query $word]
      if {![llength $objects]} { stop "[lrange $word 1 end] matches nothing in the wrapper" }
      lappend words $objects
    }
    if {!$port_level} continue
    if {[catch {{*}$words} message]} { stop "$command: $message" }
    incr applied
    set ports [lmap word $arguments {expr {[is_query $word] && [lindex $word 1] eq "get_ports" ? [run_query $word] : [continue]}}]
    if {$command eq "set_case_analysis"} { lappend static {*}[concat {*}$ports] }
    if {$command eq "set_false_path" && "-hold" in $arguments} { lappend no_hold {*}[concat {*}$ports] }
    if {$command eq "set_max_delay" && "-ignore_clock_latency" in $arguments} { lappend bounded {*}[concat {*}$ports] }
  }
  set static  [lsort -unique [lmap port $static {get_full_name $port}]]
  set no_hold [lsort -unique [lmap port $no_hold {get_full_name $port}]]
  set bounded [lsort -unique [lmap port $bounded {get_full_name $port}]]
  puts "      model_constraints        $applied of [llength $statements] statements name only ports and clocks"

  # ----------------------------------------------------------------------
  # Arcs
  # ----------------------------------------------------------------------

  # Check arcs run from the clock pin to the data pin, clock-to-output
  # arcs from the clock pin to the output.
  set arcs {}
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_block]]] {
    set to [get_name [$edge to_pin]]
    dict set arcs $to [$edge role] 1
  }
  set missing {}
  set inputs  0
  set outputs 0
  foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {[sta::is_clock_src [sta::get_port_pin_error port [get_ports $port]]]} continue
    incr inputs
    set roles [expr {[dict exists $arcs $port] ? [dict keys [dict get $arcs $port]] : {}}]
    if {$port in $static} {
      if {[llength $roles]} { lappend missing "$port is static but has $roles" }
      continue
    }
    if {"setup" ni $roles} { lappend missing "$port no setup" }
    if {"hold" ni $roles && $port ni $no_hold} { lappend missing "$port no hold" }
    if {"hold" in $roles && $port in $no_hold} { lappend missing "$port hold arc behind a false path" }
  }
  foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    incr outputs
    set roles [expr {[dict exists $arcs $port] ? [dict keys [dict get $arcs $port]] : {}}]
    if {"Reg Clk to Q" ni $roles} { lappend missing "$port no clock-to-output" }
  }
  set timed [expr {$inputs - [llength $no_hold] - [llength $static]}]
  report model_arcs [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "[llength $missing] arcs missing: [lrange $missing 0 3]" \
      : "$timed inputs with setup and hold, [llength $no_hold] resets with setup only (hold cut), [llength $static] held by case analysis with none, $outputs outputs with clock-to-output"}]

  # ----------------------------------------------------------------------
  # Port slacks against flat timing
  # ----------------------------------------------------------------------

  set model_path $report_dir/model_block_$corner.tsv
  port_slacks $model_path
  set flat {}
  set flat_file [open [need $flat_path]]
  while {[gets $flat_file line] >= 0} {
    lassign [split $line \t] port setup hold
    dict set flat $port [list $setup $hold]
  }
  close $flat_file

  # A port bounded by set_max_delay -ignore_clock_latency (the resets)
  # is compared but not judged: a Liberty check arc counts from the clock
  # pin, so through the model such a port gains the capture clock's
  # insertion delay.
  set table [open $report_dir/model_compare_$corner.txt w]
  puts $table [format "%-18s %12s %12s %9s %12s %12s %9s" Port "Flat setup" "Model setup" "Diff" "Flat hold" "Model hold" "Diff"]
  set worst {setup {0 ""} hold {0 ""}}
  set bounded_range {}
  set model_slack {}
  set off {}
  set compared 0
  set model_file [open $model_path]
  while {[gets $model_file line] >= 0} {
    lassign [split $line \t] port setup hold
    dict set model_slack $port [list $setup $hold]
    if {![dict exists $flat $port]} { lappend off "$port not in the flat table"; continue }
    lassign [dict get $flat $port] flat_setup flat_hold
    if {$port in $static} continue
    set row [list $port]
    foreach side {setup hold} ours [list $setup $hold] theirs [list $flat_setup $flat_hold] {
      if {![finite $ours] || ![finite $theirs]} {
        if {[finite $ours] != [finite $theirs]} { lappend off "$port $side model $ours, flat $theirs" }
        lappend row $theirs $ours -
        continue
      }
      set difference [expr {$ours - $theirs}]
      lappend row $theirs $ours [format %+.3f $difference]
      if {$port in $bounded} {
        lappend bounded_range $difference
        continue
      }
      if {abs($difference) > abs([lindex [dict get $worst $side] 0])} { dict set worst $side [list $difference $port] }
      if {abs($difference) > [dict get $model_tolerance $side]} { lappend off [format "%s %s %+.3f ps" $port $side $difference] }
    }
    puts $table [format "%-18s %12s %12s %9s %12s %12s %9s" {*}$row]
    incr compared
  }
  close $model_file
  close $table
  if {$compared + [llength $static] != [dict size $flat]} {
    lappend off "$compared ports compared and [llength $static] static, [dict size $flat] flat"
  }
  report model_port_slacks [expr {![llength $off]}] \
    [format "%d ports, worst setup difference %+.3f ps (%s, at most %.1f), hold %+.3f ps (%s, at most %.1f)%s" \
      [expr {$compared - [llength $bounded]}] \
      {*}[dict get $worst setup] [dict get $model_tolerance setup] \
      {*}[dict get $worst hold] [dict get $model_tolerance hold] \
      [expr {[llength $off] ? ", [llength $off] off: [lrange $off 0 3]" : ""}]]
  if {[llength $bounded_range]} {
    puts [format "      model_bounded_ports      %d ports under set_max_delay -ignore_clock_latency, model setup slack %+.1f to %+.1f ps from flat, not judged" \
      [llength $bounded] [tcl::mathfunc::min {*}$bounded_range] [tcl::mathfunc::max {*}$bounded_range]]
  }

  # The model carries no OCV, so the chip's analysis adds the margin of
  # the table to its arcs. With the SDC's derates, as the sdc check of the
  # functional mode wrote them, no flat port slack may fall further below
  # the model's than that margin.
  set margin_path [need [expr {[info exists ::env(MODEL_MARGIN)] ? $::env(MODEL_MARGIN) : "flow/model_margin.txt"}]]
  set margin_file [open $margin_path]
  set margin {}
  foreach line [split [read $margin_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
      stop "cannot read the line '$line' of $margin_path"
    }
    dict set margin [lindex $line 0] [dict create setup [lindex $line 1] hold [lindex $line 2]]
  }
  close $margin_file
  if {![dict exists $margin $corner]} { stop "no margin for the $corner corner in $margin_path" }
  set margin [dict get $margin $corner]

  set derated_file [open [need $report_dir/model_derated_$corner.tsv]]
  set below {setup {0.0 ""} hold {0.0 ""}}
  set over {}
  set judged 0
  while {[gets $derated_file line] >= 0} {
    lassign [split $line \t] port setup hold
    if {$port in $static || $port in $bounded || ![dict exists $flat $port]} continue
    incr judged
    foreach side {setup hold} derated [list $setup $hold] ours [dict get $model_slack $port] {
      if {![finite $derated] || ![finite $ours]} {
        if {[finite $derated] != [finite $ours]} { lappend over "$port $side model $ours, derated flat $derated" }
        continue
      }
      set difference [expr {$ours - $derated}]
      if {$difference > [lindex [dict get $below $side] 0]} { dict set below $side [list $difference $port] }
      if {$difference > [dict get $margin $side]} { lappend over [format "%s %s %.3f ps" $port $side $difference] }
    }
  }
  close $derated_file
  if {$judged != $compared - [llength $bounded]} {
    lappend over "$judged ports with derated slacks, [expr {$compared - [llength $bounded]}] compared"
  }
  report model_without_ocv [expr {![llength $over]}] \
    [format "%d ports, derated flat slack up to %.3f ps (setup, %s) and %.3f ps (hold, %s) below the model's, margin %.1f and %.1f ps (%s)%s" \
      $judged {*}[dict get $below setup] {*}[dict get $below hold] \
      [dict get $margin setup] [dict get $margin hold] [file tail $margin_path] \
      [expr {[llength $over] ? ", [llength $over] over: [lrange $over 0 3]" : ""}]]
}

# ----------------------------------------------------------------------
# Abstract read back
# ----------------------------------------------------------------------

# The abstract is read with the kit's LEFs into a database of its own and
# compared with the block of the database that it was written from.
if {$check eq "lef"} {
  if {![info exists ::env(ODB)]} { stop "ODB is not set" }
  set platform $flow_home/platforms/asap7
  read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    read_lef [need $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  read_lef [need $platform/lef/fakeram_256x64.lef]
  set lef [need $views/argyle_ser.lef]
  if {[catch {read_lef $lef} message]} { stop "read_lef $lef: $message" }
  set master [[ord::get_db] findMaster argyle_ser]
  if {$master eq "NULL"} { stop "no master argyle_ser in $lef" }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

  set built [odb::dbDatabase_create]
  if {[catch {odb::read_db $built [need $::env(ODB)]} message]} { stop "cannot read $::env(ODB): $message" }
  set block [[$built getChip] getBlock]
  set die   [$block getDieArea]
  if {[$block getDbUnitsPerMicron] != $dbu} { stop "database units differ between the kit's LEF and $::env(ODB)" }

  set size_ok [expr {[$master getType] eq "BLOCK" && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
  report abstract_size $size_ok [format "%s %.3f x %.3f um, die of %s %.3f x %.3f um" [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [file tail $::env(ODB)] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

  # Each port's shapes, as layer and rectangle in database units
  proc shapes {boxes} {
    lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  }
  set differing {}
  set compared 0
  foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { lappend differing "$name missing"; continue }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
      lappend differing "$name [$mterm getSigType]/[$mterm getIoType], built [$bterm getSigType]/[$bterm getIoType]"
      continue
    }
    set built_boxes {}
    foreach bpin [$bterm getBPins] { lappend built_boxes {*}[$bpin getBoxes] }
    set view_boxes {}
    foreach mpin [$mterm getMPins] { lappend view_boxes {*}[$mpin getGeometry] }
    if {[$bterm getSigType] eq "SIGNAL" && [shapes $built_boxes] ne [shapes $view_boxes]} {
      lappend differing "$name at [lindex [shapes $view_boxes] 0], built [lindex [shapes $built_boxes] 0]"
    }
    if {[$bterm getSigType] ne "SIGNAL" && ![llength $view_boxes]} { lappend differing "$name has no shape" }
    incr compared
  }
  set extra [expr {[llength [$master getMTerms]] - $compared}]
  report abstract_shapes [expr {![llength $differing] && $extra == 0}] \
    [expr {[llength $differing] || $extra \
      ? "[llength $differing] pins differ from the database, $extra not in it: [lrange $differing 0 3]" \
      : "$compared pins read back, each signal pin's shape equal to the database's"}]

  set obstructed {}
  foreach box [$master getObstructions] { dict set obstructed [[$box getTechLayer] getName] 1 }
  set open_layers [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {[dict exists $obstructed $layer] ? [continue] : $layer}}]
  report abstract_layers [expr {![llength $open_layers]}] \
    [expr {[llength $open_layers] ? "no obstruction on $open_layers" : "obstructions on M1 to M7 read back"}]
}

set label [expr {$check eq "lef" ? "lef" : $check eq "sdc" ? "sdc $::env(MODE) $corner" : "$check $corner"}]
if {$failures} {
  puts "check_views: FAIL, $failures checks failed ($label)"
  exit 1
}
puts "check_views: PASS ($label)"
