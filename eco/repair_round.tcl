# ----------------------------------------------------------------------
# repair_round.tcl
# One round of timing repair on the ECO database
# ----------------------------------------------------------------------

# As a round of the 1.0 ECO stage (flow/eco.tcl), with two changes: only
# the nets of new and resized cells lose their wires, and the router
# routes those alone (incremental_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ARGYLE_FLOW_DIR)/clock_report.tcl
source [file dirname [info script]]/incremental_route.tcl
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

set setup_margin 2.0
set hold_margin  2.0
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_count  [sta::max_slew_violation_count]
set cap_count   [sta::max_capacitance_violation_count]
set setup_miss  [expr {$setup_worst < $setup_margin}]
set hold_miss   [expr {$hold_worst < $hold_margin}]
set slew_miss   [expr {$slew_count > 0 || $cap_count > 0}]
puts [format "eco1: round %d, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $round $setup_worst $hold_worst $slew_count $cap_count]

if {!$setup_miss && !$hold_miss && !$slew_miss} {
  puts "eco1: round $round, no miss, database written back without an edit"
  write_db $::env(ARGYLE_ECO_ODB)
  write_status clean
  exit 0
}
if {!$::env(ARGYLE_ECO_EDIT)} {
  error [format "eco1: misses left after the last round: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance" \
    $setup_worst $hold_worst $slew_count $cap_count]
}

# ----------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Cells of the 1.0 database keep their size and place. Slew and setup
# repair size the ECO's own cells and add buffers; hold repair only adds
# buffers, and runs with the start cells free so that it can reach their
# pins.
set start_cells [read_start_cells $::env(ARGYLE_START_CELLS)]

# Fillers go first, since a dont_touch cell cannot be removed
remove_fillers
global_route -start_incremental

foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}

if {$slew_miss} {
  repair_design -verbose
}
if {$setup_miss} {
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -verbose
}

foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 0 }
}

# Only the repaired nets are routed again, which moves other slacks by
# little, so hold is repaired to 5 ps.
set hold_repair_margin 5.0
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_repair_margin} {
  repair_timing -hold -hold_margin $hold_repair_margin -verbose
}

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

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental
puts "eco1: round $round, [llength $changed] new or resized cells"

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set routed [route_open_nets $::env(ARGYLE_ECO_DRC)]
set file [open $::env(ARGYLE_ECO_DRC).nets w]
puts $file [join $routed "\n"]
close $file

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ARGYLE_ECO_ODB)
write_status edited
