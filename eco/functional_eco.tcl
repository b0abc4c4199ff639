# ----------------------------------------------------------------------
# functional_eco.tcl
# Cone copy, scan stitch and placement on the 1.0 database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ARGYLE_ECO_START_ODB)
read_sdc $::env(ARGYLE_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ARGYLE_ECO_PLAN)
source [file dirname [info script]]/incremental_route.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_nets [llength [$block getNets]]

remove_fillers

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

# A reference of the plan: {new NET}, {port NAME} or {driver INSTANCE PIN NET}.
# A driver that repair has since removed is found by its net's name.
proc resolve {reference} {
  global block
  lassign $reference kind first second third
  switch $kind {
    new {
      set net [$block findNet $first]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} { error "eco: no port $first" }
      set net [$bterm getNet]
    }
    driver {
      set net NULL
      set inst [$block findInst $first]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm $second] getNet]
      }
      if {$net eq "NULL"} {
        set net [$block findNet $third]
        if {$net ne "NULL"} { puts "eco: $first/$second is gone, its net $third found by name" }
      }
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
  if {$net eq "NULL"} { error "eco: reference $reference not found in the database" }
  return $net
}

# ----------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------

foreach name $eco_nets {
  odb::dbNet_create $block $name
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $pins {
    connect $inst [lindex $pin 0] [resolve [lindex $pin 1]]
  }
  lappend added $inst
}

# New registers are scan flops of the same drive and Vt, clocked and
# scan-enabled from the nets of a neighbouring register of the same clock.
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name pins sibling_name
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "eco: register $name maps to $master_name, which has no scan twin"
  }
  set master  [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set sibling [$block findInst $sibling_name]
  if {$sibling eq "NULL"} { error "eco: no register $sibling_name beside $name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $pins {
    lassign $pin pin_name reference
    if {$pin_name eq "CLK"} continue
    connect $inst $pin_name [resolve $reference]
  }
  connect $inst CLK [[$sibling findITerm CLK] getNet]
  connect $inst SE  [[$sibling findITerm SE] getNet]
  lappend added $inst
  lappend new_registers $inst
}

# The work list of the sweep holds names, since a swept net is destroyed
# and may be named again by another gate.
set seeds {}
foreach input $eco_register_inputs {
  lassign $input name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no register $name" }
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL"} { lappend seeds [$net getName] }
  connect $inst $pin [resolve $reference]
}

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} { incr count }
  }
  return $count
}

set removed {}
set work $seeds
while {[llength $work]} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] || [$net getSigType] ne "SIGNAL"} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm getIoType] eq "INPUT"} {
        touch $input
        lappend work [$input getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added ([llength $new_registers] registers), [llength $removed] dead cells removed"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins on its nets, clock
# and scan enable nets left out, and passes repeat until cells that see
# only new cells are placed too.
proc neighbour_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set unplaced $added
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst]
    if {$centre eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells have no placed neighbour" }

foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------

# Each new flop goes after the nearest flop of a core_clk chain that is
# not the chain's last, so that no chain end and no scan port changes.
set chains {}
set file [open $::env(ARGYLE_ECO_CHAINS_IN)]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  lappend chains [lrange $line 0 3] [lrange $line 4 end]
}
close $file

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach flop $new_registers {
  set best {}
  set best_distance 1e18
  for {set index 0} {$index < [llength $chains]} {incr index 2} {
    set header [lindex $chains $index]
    if {[lindex $header 2] ne "core_clk"} continue
    set members [lindex $chains [expr {$index + 1}]]
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set inst [$block findInst [lindex $members $position]]
      if {$inst eq "NULL"} { error "eco: chain flop [lindex $members $position] not found" }
      set d [distance $inst $flop]
      if {$d < $best_distance} {
        set best_distance $d
        set best [list $index $position]
      }
    }
  }
  lassign $best index position
  set header  [lindex $chains $index]
  set members [lindex $chains [expr {$index + 1}]]
  set next    [$block findInst [lindex $members [expr {$position + 1}]]]

  set scan_in [[$next findITerm SI] getNet]
  connect $flop SI $scan_in
  connect $next SI [[$flop findITerm QN] getNet]

  set members [linsert $members [expr {$position + 1}] [$flop getName]]
  lset header 3 [llength $members]
  lset chains $index $header
  lset chains [expr {$index + 1}] $members
  puts [format "eco: %s stitched into chain %d after %s (%.1f um away)" [$flop getName] [lindex $header 1] \
    [lindex $members $position] [expr {$best_distance / 1000.0}]]
}

set file [open $::env(ARGYLE_ECO_CHAINS_OUT) w]
for {set index 0} {$index < [llength $chains]} {incr index 2} {
  puts $file [concat [lindex $chains $index] [lindex $chains [expr {$index + 1}]]]
}
close $file

# ----------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------

foreach inst $added {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# Held as they are, the M1 and M2 wires of other nets that pass a new
# cell's pin leave the router shorts at that pin which it cannot clear
# (run t1: 37 shorts on M2 after eight iterations, each at a new cell's
# pin). Those nets are routed again with the ECO's own.
set pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] { lappend pins $iterm }
}
set neighbours 0
foreach name [nets_beside_pins $pins 40] {
  if {[dict exists $touched $name]} continue
  touch [$block findNet $name]
  incr neighbours
}
puts "eco: $neighbours nets beside new cells' pins routed again"

dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Every net gets new guides. The detailed router rejects the guides stored
# with the 1.0 database for a net that it routes again (DRT-0218, run t2),
# and an incremental global route leaves a net whose pins are unchanged
# half routed (RSZ-0074 on _29520_, first eco1 run). Held nets keep their
# wires whatever their guides.
global_route

# ----------------------------------------------------------------------
# Repair before routing
# ----------------------------------------------------------------------

# On global-route parasitics, with every start cell and untouched net held,
# so that only the ECO's cells and nets are sized or buffered. Hold is
# repaired with margin, since the route moves these nets' delays; the
# rounds after the route judge the extracted result.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_buffer_removal -verbose
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 0 }
}
repair_timing -hold -hold_margin 10 -verbose

foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} continue
  incr rerouted
}
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set moved 0
set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { incr added_count }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y
  lassign [$inst getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y} { incr moved }
}
set report [open $::env(ARGYLE_ECO_FIGURES) w]
puts $report "cells_added    $added_count"
puts $report "cells_removed  [llength $removed]"
puts $report "cells_moved    $moved"
puts $report "nets_rerouted  $rerouted"
puts $report "removed        $removed"
close $report
puts "eco: $rerouted nets to route again, $moved start cells moved"

write_db $::env(ARGYLE_ECO_EDITED_ODB)
