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
if {!$::env(ARGYLE_ECO_EDIT)} {
  error [format "eco: misses left after the last round: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance" \
    $setup_worst $hold_worst $slew_count $cap_count]
}

# ----------------------------------------------------------------------
# Detailed route with pin access retries
# ----------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231 on a pin that it
# cannot reach through the old wires. The error names the pin only in the
# log, so the log is read back, the wires of that cell's nets go, and the
# router runs again.
proc route_with_access_retries {block drc_report} {
  set log_path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set seen {}
  # The same settings as the flow's routing stage. Without the iteration
  # limit the router stops after a few passes: run fin1's first round did
  # with 1,193 violations left.
  set arguments [list -output_drc $drc_report -verbose 1]
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} return
    after 2000
    set file [open $log_path]
    set text [read $file]
    close $file
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} { error "eco: $message, and no pin named in $log_path" }
    set pin [lindex $pins end]
    if {$pin in $seen} { error "eco: $pin still has no access point" }
    lappend seen $pin
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for $pin" }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $pin had no access point; its [dict size $nets] nets rerouted, attempt $attempt"
  }
  error "eco: detailed route failed four times on pin access"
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

# New buffers sit on estimated wires until the next round extracts them,
# so the hold repair here works on the misses that it can see, and the
# next round judges the result.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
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

# Only the nets on new or resized cells lose their wires. Rerouting the
# nets of the cells beside them too (run e2, 207 nets) slowed the router
# and did not keep it from the DRT-1231 stop above.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: round $round, [llength $changed] new or resized cells, [dict size $nets] nets rerouted"

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
route_with_access_retries $block $drc_report
set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations} { error "eco: round $round left $violations routing violations ($drc_report)" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ARGYLE_ECO_ODB)
write_status edited
