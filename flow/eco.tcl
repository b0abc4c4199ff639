# ----------------------------------------------------------------------
# eco.tcl
# Timing and port register repair on the routed database
# ----------------------------------------------------------------------

# Run through the flow's 'run' target. Parasitics come from extract.tcl,
# run before in a session of its own on the same database. With no setup
# or hold miss and no late port register left, the database is written
# back without an edit.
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
# Detailed route with pin access retries
# ----------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231 on a pin whose
# access points old wires block, on a net that the edit did not touch.
# The error names the pin only in the log, so the log is read back; the
# wires of every cell within 3 um of that pin go, and the router runs again.
proc route_with_access_retries {block drc_report} {
  set log_path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set dbu [$block getDbUnitsPerMicron]
  set seen {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} return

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
    set box    [$inst getBBox]
    set margin [expr {3 * $dbu}]
    set nets   [dict create]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} continue
      if {[$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $pin had no access point; [dict size $nets] nets around it rerouted, attempt $attempt"
  }
  error "eco: detailed route failed four times on pin access"
}

# ----------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------

# Sign-off holds the registers on port paths within 50 ps (5% of the core
# period) of their own mean arrival, not of the mean over all registers
# that the tree stage balances to. The arrival here is midway between
# early and late, which read 6 to 10 ps below sign-off's figure on the
# first routed run (35.9 against 42.1 ps at SS, 37.8 against 48.0 at FF).
# Port registers more than 30 ps late at a corner are grouped by leaf net.
set port_limit 30.0
set port_pins  [port_register_pins]
set late_leaves [dict create]
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk bc_clk} {
  set latencies [register_latencies $clock]
  set pins [lmap pin $port_pins {expr {[dict exists $latencies $pin] ? $pin : [continue]}}]
  if {![llength $pins]} continue
  set means [dict create]
  foreach pin $pins {
    dict for {corner value} [dict get $latencies $pin] { dict lappend means $corner $value }
  }
  dict for {corner values} $means {
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  foreach pin $pins {
    set worst -1e9
    dict for {corner value} [dict get $latencies $pin] {
      set worst [expr {max($worst, $value - [dict get $means $corner])}]
    }
    if {$worst > $port_limit} {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      dict lappend late_leaves $net $pin
    }
  }
  puts [format "eco: %s port register mean %s ps" $clock \
    [join [lmap {corner value} $means {format "%s %.1f" $corner $value}] ", "]]
}
puts "eco: [dict size $late_leaves] leaf nets with port registers over $port_limit ps late"

# ----------------------------------------------------------------------
# Repair, only where a miss is left
# ----------------------------------------------------------------------

set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss  [expr {[sta::worst_slack_cmd min] < 0}]
set slew_miss  [expr {[sta::max_slew_violation_count] > 0}]
set clock_edit [expr {[dict size $late_leaves] > 0}]
puts "eco: setup miss $setup_miss, hold miss $hold_miss, slew miss $slew_miss, clock edit $clock_edit"

if {$setup_miss || $hold_miss || $slew_miss || $clock_edit} {
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  set edited_nets [dict create]

  remove_fillers
  global_route -start_incremental

  # A late group moves to a twin of its leaf buffer that hangs on the net
  # above the branch buffer, one buffer delay earlier.
  set index 0
  dict for {leaf_name pins} $late_leaves {
    set leaf   [sta::sta_to_db_net [get_nets $leaf_name]]
    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
      puts "eco: $leaf_name has no leaf buffer, left as it is"
      continue
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set branch_buffer ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} { set branch_buffer [$iterm getInst] }
    }
    if {$branch_buffer eq "" || [$branch_buffer findITerm A] eq "NULL"} {
      puts "eco: $leaf_name has no branch buffer above it, left as it is"
      continue
    }
    set above [[$branch_buffer findITerm A] getNet]

    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_port_$index]
    set net    [odb::dbNet_create $block clknet_port_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    foreach edited [list $above $leaf $net] { dict set edited_nets [$edited getName] $edited }
    puts "eco: [llength $pins] port registers of $leaf_name moved to [$net getName] on [$above getName]"
    incr index
  }

  # Placement repair sized some wide nets on estimated wires; their
  # routed slew can pass Liberty's 320 ps.
  if {$slew_miss} {
    repair_design -verbose
  }

  # Earlier port registers take hold margin from the scan paths that they
  # launch. The margin here is 0: the flow's 15 ps would also buffer every
  # endpoint that the routed run passed by less.
  if {$clock_edit || $slew_miss} {
    set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
    puts "eco: hold miss $hold_miss after the edits"
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin 0 -skip_gate_cloning -verbose
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin 0 -verbose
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
  set nets $edited_nets
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  # The router can find no access to a pin beside a new cell through the
  # old wires around it (DRT-1231), so the nets of every cell within
  # 1.5 um of a new or resized one are routed again too.
  set dbu    [$block getDbUnitsPerMicron]
  set margin [expr {round(1.5 * $dbu)}]
  set boxes  [lmap inst $changed {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }]
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x_low y_low x_high y_high
      if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
      }
      incr neighbours
      break
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [llength $changed] new or resized cells, $neighbours cells beside them, [dict size $nets] nets rerouted"

  global_route -end_incremental
  route_with_access_retries $block $::env(REPORTS_DIR)/5_4_eco_drc.rpt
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
