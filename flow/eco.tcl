# ----------------------------------------------------------------------
# eco.tcl
# One round of repair on the routed database
# ----------------------------------------------------------------------

# Run through the flow's 'run' target once a round (see the Makefile's
# ECO stage). Parasitics come from extract.tcl, run before in a session of
# its own on the same database. The round writes ARGYLE_ECO_STATUS:
# "clean" when no miss is left (the database is written back unedited),
# "edited" when it repaired and routed again, so that the next round
# times the new layout on its own extraction. With ARGYLE_ECO_EDIT = 0 a
# miss fails the stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ARGYLE_FLOW_DIR)/clock_report.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ARGYLE_ECO_INPUT_ODB)
read_sdc $::env(ARGYLE_ROUTED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set round $::env(ARGYLE_ECO_ROUND)

# Both corners read the same extraction; ASAP7 has one set of rules.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ARGYLE_ECO_SPEF)
}
timing_summary
clock_summary {core_clk lane0_clk lane1_clk lane2_clk lane3_clk bc_clk} [port_register_pins]

proc write_status {status} {
  set file [open $::env(ARGYLE_ECO_STATUS) w]
  puts $file $status
  close $file
}

# ----------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------

# The margins cover the difference between this timing and sign-off's,
# which read within 1 ps at FF hold on routed-2.
set setup_margin 2.0
set hold_margin  2.0
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_count  [sta::max_slew_violation_count]
set cap_count   [sta::max_capacitance_violation_count]
set setup_miss  [expr {$setup_worst < $setup_margin}]
set hold_miss   [expr {$hold_worst < $hold_margin}]
set slew_miss   [expr {$slew_count > 0 || $cap_count > 0}]
puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $round $setup_worst $hold_worst $slew_count $cap_count]

if {!$setup_miss && !$hold_miss && !$slew_miss} {
  puts "eco: round $round, no miss, database written back without an edit"
  write_db $::env(ARGYLE_ECO_ODB)
  write_status clean
  exit 0
}

# ----------------------------------------------------------------------
# Last round
# ----------------------------------------------------------------------

# The last round may not route again. repair_design times on estimated
# wires, which read a few ps under the extraction, so slew misses of a few
# ps can outlive the edited rounds (r13a: the line buffer's clock gate SE
# pins at 321.7 ps of 320). Each driver of a pin over its slew limit moves
# to the next faster Vt flavour, whose footprint and pins are the same, so
# no wire changes and the extraction stays valid. Any miss left fails.
if {!$::env(ARGYLE_ECO_EDIT) && $slew_miss && !$setup_miss && !$hold_miss && !$cap_count} {
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set db [ord::get_db]

  for {set pass 1} {$pass <= 2 && [sta::max_slew_violation_count] > 0} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins [regexp -all -inline -line {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $text]
    if {![llength $pins]} { error "eco: round $round, slew misses that the report does not list:\n$text" }

    set swapped {}
    foreach {line pin} $pins {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        set inst [$block findInst [get_full_name [$driver instance]]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)(_ASAP7_75t_(R|L))$} $master -> base suffix]} {
          error "eco: round $round, driver [$inst getName] of $pin ($master) has no faster flavour"
        }
        set target [$db findMaster $base[dict get $faster $suffix]]
        if {$target eq "NULL"} { error "eco: round $round, no master $base[dict get $faster $suffix]" }
        if {[lsearch $swapped [$inst getName]] >= 0} continue
        $inst swapMaster $target
        lappend swapped [$inst getName]
        puts "eco: round $round, pass $pass, [$inst getName] $master -> [$target getName] for $pin"
      }
    }
  }

  set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew_count  [sta::max_slew_violation_count]
  set cap_count   [sta::max_capacitance_violation_count]
  puts [format "eco: round %d after Vt swaps, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $round $setup_worst $hold_worst $slew_count $cap_count]
  if {$setup_worst >= $setup_margin && $hold_worst >= $hold_margin && !$slew_count && !$cap_count} {
    write_db $::env(ARGYLE_ECO_ODB)
    write_status clean
    exit 0
  }
}

if {!$::env(ARGYLE_ECO_EDIT)} {
  error [format "eco: misses left after the last round: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance" \
    $setup_worst $hold_worst $slew_count $cap_count]
}

# ----------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental

# Slew first, since its buffers change the delays that the timing
# repair then sees.
if {$slew_miss} {
  repair_design -verbose
}
if {$setup_miss} {
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
}

# An edited round routes every net again, which moves each hold slack by
# a few ps (within 7 ps for a full route on this kit, as the sign-off's
# notes on closing report). Hold is therefore repaired to 8 ps whenever a
# round edits, so that endpoints just above the miss margin do not fall
# below it once rerouted. The next round extracts and judges the result.
set hold_repair_margin 8.0
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_repair_margin} {
  repair_timing -hold -hold_margin $hold_repair_margin -verbose
}

# Only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Every wire goes, and the router starts again from the global route's
# guides with the routing stage's settings. Incremental routing on the
# read-back database did not finish on fin1 (runs e1 to e4). The router
# found the clock roots' routed wires in breach of their double-spacing
# rules and ripped them up (576 spacing and 291 short markers, none on an
# edited net), and with those rules taken off it still stopped with
# DRT-1231 on one scan enable pin that no edit had touched, each time.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr routed
}
puts "eco: round $round, [llength $changed] new or resized cells, wires of $routed nets removed for a full route"

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
set arguments [list -output_drc $drc_report -verbose 1]
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$arguments

set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations} { error "eco: round $round left $violations routing violations ($drc_report)" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ARGYLE_ECO_ODB)
write_status edited
