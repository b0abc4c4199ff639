# ----------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database
# ----------------------------------------------------------------------

# Run through the flow's 'run' target. Parasitics come from extract.tcl,
# run before in a session of its own on the same database. With no setup
# or hold miss left, the database is written back without an edit.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ARGYLE_FLOW_DIR)/clock_report.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ARGYLE_ROUTED_ODB)
read_sdc $::env(ARGYLE_ROUTED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ARGYLE_ROUTED_SPEF)
}
timing_summary

# ----------------------------------------------------------------------
# Repair, only where a miss is left
# ----------------------------------------------------------------------

set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss  [expr {[sta::worst_slack_cmd min] < 0}]
puts "eco: setup miss $setup_miss, hold miss $hold_miss"

if {$setup_miss || $hold_miss} {
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

  remove_fillers
  global_route -start_incremental

  if {$setup_miss} {
    repair_timing -setup -setup_margin 0 -skip_gate_cloning -verbose
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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

  # Wires of every net on a new or resized cell go, and the router lays
  # them again.
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets rerouted"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(ARGYLE_ECO_ODB)

  # Timing of the edited layout; the database is already written.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
  timing_summary
} else {
  puts "eco: no edit"
  write_db $::env(ARGYLE_ECO_ODB)
}
