# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, one clock each
# ----------------------------------------------------------------------

# Run through the flow's 'run' target, so that its libraries are loaded.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ARGYLE_PLACED_ODB)
read_sdc $::env(ARGYLE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------

# The clock port of a flop, found back through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CLKBUF|HB)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops $port $inst
}
dict for {port members} $flops {
  puts [format "Scan flops on %-10s %6d" $port [llength $members]]
}

# ----------------------------------------------------------------------
# Chains by domain
# ----------------------------------------------------------------------

# Chains 0 to 3 on the lane clocks, 4 on bc_clk, 5 to 15 on core_clk, as
# both modes' constraints assume
set domain_chains {
  lane0_clk {0}
  lane1_clk {1}
  lane2_clk {2}
  lane3_clk {3}
  bc_clk    {4}
  core_clk  {5 6 7 8 9 10 11 12 13 14 15}
}
if {[lsort [dict keys $flops]] ne [lsort [dict keys $domain_chains]]} {
  error "scan_stitch: scan flops on clocks [dict keys $flops], chains planned for [dict keys $domain_chains]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a group of flops in columns, up the first and down the next, so
# that the chain starts and ends at the south edge, where the scan pins
# are. The column count balances column length against the step across.
proc serpentine {insts} {
  global dbu
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  set width  [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu))}]
  set height [expr {max(1.0, ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu))}]
  set columns [expr {max(2, 2 * round(sqrt([llength $insts] * $width / (3.0 * $height)) / 2.0))}]

  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [centre $inst] 0] [lindex [centre $inst] 1]}]]
  set per_column [expr {int(ceil([llength $by_x] / double($columns)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 2 $members] { lappend order [lindex $entry 0] }
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, since that
# flop samples an asynchronous input; the last other flop moves to the end.
proc chain_end {order} {
  if {![string match *first_stage* [[lindex $order end] getName]]} { return $order }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  error "scan_stitch: a chain holds only synchronizer first stages"
}

# The core flops are cut into stripes of equal count from west to east,
# one for each chain.
set chains [dict create]
dict for {port chain_list} $domain_chains {
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $port] {
    list $inst [lindex [centre $inst] 0]
  }]]
  set count [llength $chain_list]
  set total [llength $members]
  set index 0
  foreach chain $chain_list {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set group [lmap entry [lrange $members $first $last] {lindex $entry 0}]
    dict set chains $chain [list $port [chain_end [serpentine $group]]]
    incr index
  }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# The RTL ties scan_out low; those tie cells go, and every SI leaves the
# tie net that scan_replace.tcl made.
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  error "scan_stitch: no scan_tie_low net; the database is stitched already"
}
$tie_net setDoNotTouch 0
foreach iterm [$tie_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect }
}
foreach iterm [$tie_net getITerms] {
  if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
}
odb::dbNet_destroy $tie_net

set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# A buffer at a scan pin, placed at the pin; detailed placement moves it
# onto a row.
proc pin_buffer {name pin_net input_net output_net} {
  global block port_buffer
  set buffer [odb::dbInst_create $block $port_buffer $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set core [$block getCoreArea]
  set box  [[lindex [[lindex [$pin_net getBTerms] 0] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] port order

  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set si_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  pin_buffer "scan_in_buffer_$chain" $in_net $in_net $si_net

  set previous $si_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $previous
    }
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  pin_buffer "scan_out_buffer_$chain" $out_net $previous $out_net
}

# ----------------------------------------------------------------------
# Scan enable and test mode buffering
# ----------------------------------------------------------------------

# Both modes hold scan_en and test_mode by case analysis, so the flow
# would leave their ports unbuffered and scan_en on 10,000 pins. Released
# here, they get a port buffer and a tree from repair_design.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
foreach port {scan_en test_mode} {
  set net [$block findBTerm $port]
  set pin_net [$net getNet]
  set loads [odb::dbNet_create $block "${port}_buffered"]
  foreach iterm [$pin_net getITerms] { $iterm connect $loads }
  pin_buffer "${port}_buffer" $pin_net $pin_net $loads
}

estimate_parasitics -placement
repair_design -verbose

# ----------------------------------------------------------------------
# Legalization and checks
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

# Chain list for the floorplan check: chain, clock, length, then the
# flops from scan_in to scan_out
set listing [open $::env(ARGYLE_SCAN_CHAINS) w]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] port order
  puts $listing "chain $chain $port [llength $order] [lmap flop $order {$flop getName}]"
  puts [format "Scan chain %2d on %-10s %5d flops, last %s" $chain $port [llength $order] \
    [[lindex $order end] getName]]
}
close $listing

write_db $::env(ARGYLE_SCANNED_ODB)
