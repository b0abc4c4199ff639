# ----------------------------------------------------------------------
# cts_repair.tcl
# SRAM clocks, port register balance, repair after the tree
# ----------------------------------------------------------------------

source $::env(ARGYLE_FLOW_DIR)/clock_report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# SRAM clocks onto the register tree
# ----------------------------------------------------------------------

# The net that a leaf of the tree descends from, through buffers only;
# "" where a clock gate or logic lies between.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [$net getName] }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|CLKBUF|HB)} $master]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# An SRAM clock pin loads 25 fF, as much as a whole leaf of flops. Hung
# on a leaf net, it made that leaf 90 ps later than the others in the
# first routed run. Each SRAM therefore gets a leaf buffer of its own,
# a twin of the ungated leaf buffer nearest its pin, on the same parent
# net, so that it is clocked one level down like the registers.
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {[dict exists $leaf_buffers $name]} continue
  set root [tree_root $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set leaf_buffers $name [list [$iterm getInst] $root] }
  }
}

set index 0
foreach entry $::sram_clocks {
  lassign $entry sram_name root_name
  set sram  [$block findInst $sram_name]
  set pin   [$sram findITerm clk]
  set box   [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best  ""
  set best_distance 0
  dict for {name leaf} $leaf_buffers {
    lassign $leaf buffer root
    if {$root ne $root_name} continue
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_repair: no ungated leaf buffer of $root_name near $sram_name"
  }

  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts_repair: %s/clk on %s from %s, %.1f um from the twin leaf buffer %s" \
    $sram_name [$net getName] [$parent getName] [expr {$best_distance / double($dbu)}] [$best getName]]
  incr index
}

# The twins overlap their leaf buffers until the detailed placement below.

# ----------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------

# Port delays now refer to the register nearest the mean arrival. The
# constraints are read once only: a later read that picked another
# reference register would stop the port delay helper.
set ::clock_tree_built 1
read_sdc $::env(ARGYLE_FUNC_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Registers to the mean arrival
# ----------------------------------------------------------------------

# Sign-off wants every register on a port path within 30 ps of its
# clock's mean arrival, and the skew target is 80 ps. Registers more than
# 20 ps (on a port path) or 30 ps (any other) early get a buffer on their
# leaf, about one buffer delay. At 35 ps the first routed run read 81.6 ps
# of skew.
set clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk bc_clk}
set port_pins [port_register_pins]
puts "cts_repair: [llength $port_pins] port register clock pins"
set before [clock_summary $clocks $port_pins]

set port_limit  20.0
set other_limit 30.0
set delay_cell  BUFx2_ASAP7_75t_SL
set is_port [dict create]
foreach pin $port_pins { dict set is_port $pin 1 }

set early [dict create]
set late  [dict create]
foreach clock $clocks {
  dict for {pin latency} [register_latencies $clock] {
    set low 0.0
    set high 0.0
    dict for {corner value} $latency {
      set offset [expr {$value - [dict get $before $clock $corner mean]}]
      set low  [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
    set limit [expr {[dict exists $is_port $pin] ? $port_limit : $other_limit}]
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$low < -$limit && $high < $limit} { dict lappend early $net $pin }
    if {[dict exists $is_port $pin] && $high > $limit && $low > -$limit} { dict lappend late $net $pin }
  }
}

set delayed 0
set index 0
dict for {net pins} $early {
  if {[catch {insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pins \
               -buffer_name clock_delay_$index -net_name clock_delay_$index} message]} {
    puts "cts_repair: no delay buffer on $net: $message"
    continue
  }
  incr delayed [llength $pins]
  incr index
}

# A late group is mostly a whole leaf at the end of a long branch. Moving
# its registers up a level loaded the branch and made every leaf on it
# later, so the leaf buffer is made stronger instead.
set stronger {
  BUFx4f_ASAP7_75t_SL  BUFx8_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL   BUFx12f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set upsized 0
dict for {net pins} $late {
  set driver [sta::sta_to_db_net [get_nets $net]]
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    set master [[$buffer getMaster] getName]
    if {[dict exists $stronger $master]} {
      $buffer swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
      incr upsized
    }
  }
}
puts "cts_repair: $delayed early register clock pins delayed, $upsized leaf buffers of late port registers made stronger"

estimate_parasitics -placement
clock_summary $clocks $port_pins

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The hard strips over the SRAM pin channels kept logic out during
# placement. Hold buffers for the SRAM inputs belong in those channels,
# so the strips go; the soft blockages stay as the record of the channels.
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "cts_repair: $removed hard channel strips removed"

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
timing_summary
clock_summary $clocks $port_pins
report_design_area
