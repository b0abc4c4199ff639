# ----------------------------------------------------------------------
# scan_reorder.tcl
# Scan chains restitched along the leaves of the clock tree
# ----------------------------------------------------------------------

# Sourced after the tree is built and before hold repair. Chains stitched
# by location before the tree join flops of different leaves at most
# links, and such a link needs a hold buffer at the fast corner whenever
# its capture leaf is clocked later than its launch leaf. Each chain keeps
# its flops, its clock and its scan pins, and only the order changes.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {![info exists ::env(ARGYLE_SCAN_CHAINS)]} {
  error "scan_reorder: ARGYLE_SCAN_CHAINS names no chain list to write"
}

# ----------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------

# The scan flops and scan_out ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# Flops of chain k from scan_in[k] to scan_out[k]
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set loads [scan_loads $net]
    set flops [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
    set ports [lmap load $loads {expr {[lindex $load 0] eq "port" ? [[lindex $load 1] getName] : [continue]}}]
    if {[llength $flops] > 1} { error "scan_reorder: chain $chain forks after [llength $order] flops" }
    if {![llength $flops]} {
      if {$ports ne [list "scan_out\[$chain\]"]} { error "scan_reorder: chain $chain ends at '$ports'" }
      return $order
    }
    lappend order [lindex $flops 0]
    if {[llength $order] > 20000} { error "scan_reorder: chain $chain loops" }
    set net [[[lindex $flops 0] findITerm QN] getNet]
  }
}

# Location of the buffer at a scan pin
proc scan_pin_point {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] { return [centre [$iterm getInst]] }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# The input of the first buffer on the way back from scan_out[k] that
# serves the scan path alone. A buffer whose output also has functional
# loads belongs to the last flop's logic and stays with it.
proc scan_out_input {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set input ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks != 1} break
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set net [$input getNet]
  }
  if {$input eq ""} { error "scan_reorder: no buffer at scan_out\[$chain\]" }
  return $input
}

# The clock port of a flop, back through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    set input  [expr {[string match ICG* $master] ? "CLK" : "A"}]
    if {![regexp {^(BUF|CLKBUF|HB|ICG)} $master]} { return "" }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# The net that a leaf buffer or clock gate takes its clock from
proc leaf_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set input  [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    return [[[$driver findITerm $input] getNet] getName]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc wire_length {points} {
  set total 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    incr total [distance [lindex $points $index-1] [lindex $points $index]]
  }
  return $total
}

# ----------------------------------------------------------------------
# Leaf latencies
# ----------------------------------------------------------------------

# Clock arrival of every scan flop at each corner, from the built tree.
# A leaf's latency is the mean over its flops.
set flop_latency [dict create]
foreach scan_clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk bc_clk} {
  dict for {pin latency} [register_latencies $scan_clock] {
    dict set flop_latency [string map {\\ {}} [file dirname $pin]] $latency
  }
}

proc leaf_latency {flops flop_latency} {
  set sums {}
  foreach flop $flops {
    set name [string map {\\ {}} [$flop getName]]
    if {![dict exists $flop_latency $name]} { error "scan_reorder: no clock arrival at $name" }
    dict for {corner value} [dict get $flop_latency $name] { dict lappend sums $corner $value }
  }
  set latency {}
  dict for {corner values} $sums {
    dict set latency $corner [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $latency
}

# How much later the capture leaf is clocked than the launch leaf, at
# the worse corner
proc lateness {launch capture} {
  set worst -1e9
  dict for {corner value} $capture {
    if {[dict exists $launch $corner]} {
      set worst [expr {max($worst, $value - [dict get $launch $corner])}]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------
# Order within a chain
# ----------------------------------------------------------------------

# Groups in columns, up the first and down the next, as scan_stitch.tcl
# orders flops, so that the chain starts and ends at the south edge.
proc group_serpentine {groups centres} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap group $groups {lindex [dict get $centres $group] 0}]
  set ys [lmap group $groups {lindex [dict get $centres $group] 1}]
  set width  [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu))}]
  set height [expr {max(1.0, ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu))}]
  set columns [expr {max(2, 2 * round(sqrt([llength $groups] * $width / (3.0 * $height)) / 2.0))}]

  set by_x [lsort -integer -index 1 [lmap group $groups {
    list $group {*}[dict get $centres $group]
  }]]
  set per_column [expr {int(ceil([llength $by_x] / double($columns)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 2 $members] { lappend order [lindex $entry 0] }
  }
  return $order
}

# Flops of one group from the one nearest the entry point to the one
# nearest the exit point, nearest neighbour first, then improved by
# reversing segments of up to 40 flops while that shortens the path.
proc group_path {flops entry exit {last_allowed {}}} {
  if {[llength $flops] == 1} { return $flops }
  set positions [dict create]
  foreach flop $flops { dict set positions $flop [centre $flop] }

  set candidates [expr {[llength $last_allowed] ? $last_allowed : $flops}]
  set last [lindex $candidates 0]
  foreach flop $candidates {
    if {[distance [dict get $positions $flop] $exit] < [distance [dict get $positions $last] $exit]} { set last $flop }
  }

  set left [lsearch -all -inline -not -exact $flops $last]
  set order {}
  set point $entry
  while {[llength $left]} {
    set best [lindex $left 0]
    foreach flop $left {
      if {[distance [dict get $positions $flop] $point] < [distance [dict get $positions $best] $point]} { set best $flop }
    }
    lappend order $best
    set point [dict get $positions $best]
    set left [lsearch -all -inline -not -exact $left $best]
  }
  lappend order $last

  set points [concat [list $entry] [lmap flop $order {dict get $positions $flop}] [list $exit]]
  set count [llength $order]
  for {set pass 0} {$pass < 4} {incr pass} {
    set improved 0
    for {set first 1} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < min($count, $first + 40)} {incr last} {
        set before [expr {[distance [lindex $points $first-1] [lindex $points $first]] + [distance [lindex $points $last] [lindex $points $last+1]]}]
        set after  [expr {[distance [lindex $points $first-1] [lindex $points $last]] + [distance [lindex $points $first] [lindex $points $last+1]]}]
        if {$after < $before} {
          set points [concat [lrange $points 0 $first-1] [lreverse [lrange $points $first $last]] [lrange $points $last+1 end]]
          set order  [concat [lrange $order 0 $first-2] [lreverse [lrange $order $first-1 $last-1]] [lrange $order $last end]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

proc group_root {group_of leaf} {
  while {[dict get $group_of $leaf] ne $leaf} { set leaf [dict get $group_of $leaf] }
  return $leaf
}

proc mean_point {insts} {
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The whole chain: groups of leaves in serpentine order, taken forward or
# backward, whichever has less lateness summed over the steps between
# groups.
proc chain_order {chain flops flop_latency merge_latency merge_distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves [dict create]
  foreach flop $flops { dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop }

  set centres   [dict create]
  set latencies [dict create]
  dict for {leaf members} $leaves {
    dict set centres   $leaf [mean_point $members]
    dict set latencies $leaf [leaf_latency $members $flop_latency]
  }

  # Sibling leaves of one parent net overlap where a gated row spreads
  # over a region. Siblings that lie close together form one group, walked
  # as a whole, as long as every leaf of the group is clocked within
  # merge_latency of every other. Leaves further apart in the tree are not
  # merged however close their arrivals, since the derates of their own
  # branches are not removed as common path.
  set group_of [dict create]
  set spread   [dict create]
  foreach leaf [dict keys $leaves] {
    dict set group_of $leaf $leaf
    dict for {corner value} [dict get $latencies $leaf] { dict set spread $leaf $corner [list $value $value] }
  }
  set parents [dict create]
  foreach leaf [dict keys $leaves] {
    dict set parents $leaf [leaf_parent [[[lindex [dict get $leaves $leaf] 0] findITerm CLK] getNet]]
  }
  set pairs {}
  set names [dict keys $leaves]
  for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
      set a [lindex $names $i]
      set b [lindex $names $j]
      if {[dict get $parents $a] ne [dict get $parents $b] || [dict get $parents $a] eq ""} continue
      set apart [distance [dict get $centres $a] [dict get $centres $b]]
      if {$apart <= $merge_distance * $dbu} { lappend pairs [list $apart $a $b] }
    }
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    set root_a [group_root $group_of [lindex $pair 1]]
    set root_b [group_root $group_of [lindex $pair 2]]
    if {$root_a eq $root_b} continue
    set joined [dict create]
    set fits 1
    dict for {corner range} [dict get $spread $root_a] {
      lassign $range low high
      lassign [dict get $spread $root_b $corner] other_low other_high
      set low  [expr {min($low, $other_low)}]
      set high [expr {max($high, $other_high)}]
      if {$high - $low > $merge_latency} { set fits 0 }
      dict set joined $corner [list $low $high]
    }
    if {!$fits} continue
    dict set group_of $root_b $root_a
    dict set spread $root_a $joined
  }
  set groups [dict create]
  dict for {leaf members} $leaves { dict lappend groups [group_root $group_of $leaf] {*}$members }
  set centres   [dict create]
  set latencies [dict create]
  dict for {group members} $groups {
    dict set centres   $group [mean_point $members]
    dict set latencies $group [leaf_latency $members $flop_latency]
  }

  set forward [group_serpentine [dict keys $groups] $centres]
  set best ""
  set best_cost 0
  foreach tour [list $forward [lreverse $forward]] {
    set cost 0.0
    for {set index 1} {$index < [llength $tour]} {incr index} {
      set step [lateness [dict get $latencies [lindex $tour $index-1]] [dict get $latencies [lindex $tour $index]]]
      set cost [expr {$cost + max(0.0, $step)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $tour
      set best_cost $cost
    }
  }

  set scan_in  [scan_pin_point "scan_in\[$chain\]"]
  set scan_out [scan_pin_point "scan_out\[$chain\]"]
  set order {}
  set point $scan_in
  for {set index 0} {$index < [llength $best]} {incr index} {
    set members [dict get $groups [lindex $best $index]]
    set exit [expr {$index + 1 < [llength $best] ? [dict get $centres [lindex $best $index+1]] : $scan_out}]
    # A chain must not end on the first stage of a synchronizer, since
    # that flop samples an asynchronous input.
    set allowed {}
    if {$index + 1 == [llength $best]} {
      set allowed [lmap flop $members {expr {[string match *first_stage* [$flop getName]] ? [continue] : $flop}}]
    }
    set path [group_path $members $point $exit $allowed]
    lappend order {*}$path
    set point [centre [lindex $path end]]
  }
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match *first_stage* [[lindex $order $index] getName]]} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        break
      }
    }
  }
  return $order
}

# ----------------------------------------------------------------------
# Restitching
# ----------------------------------------------------------------------

# ps and um. On the tree of routed-2, merging siblings within 6 ps and
# 30 um halved the links under 10 ps of hold slack at the fast corner
# against leaves alone, with 2% less scan wire.
set merge_latency  6.0
set merge_distance 30.0

set chains [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set before [trace_chain $chain]
  set chain_clocks [lsort -unique [lmap flop $before {clock_port $flop}]]
  if {[llength $chain_clocks] != 1 || $chain_clocks eq ""} {
    error "scan_reorder: chain $chain on clocks '$chain_clocks'"
  }
  set after [chain_order $chain $before $flop_latency $merge_latency $merge_distance]
  if {[lsort $after] ne [lsort $before]} {
    error "scan_reorder: chain $chain lost or gained flops in the new order"
  }
  dict set chains $chain [list $chain_clocks $before $after]
}

# Every SI leaves its old net before any joins its new one, so that no
# net is left with two scan loads in between.
set old_buffers [dict create]
set heads [dict create]
set tails [dict create]
dict for {chain entry} $chains {
  lassign $entry chain_clock before after
  dict set heads $chain [[[lindex $before 0] findITerm SI] getNet]
  dict set tails $chain [scan_out_input $chain]
  foreach flop $before {
    set pin [$flop findITerm SI]
    set net [$pin getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        dict set old_buffers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
    $pin disconnect
  }
}

dict for {chain entry} $chains {
  lassign $entry chain_clock before after
  set net [dict get $heads $chain]
  foreach flop $after {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set out_pin [dict get $tails $chain]
  $out_pin disconnect
  $out_pin connect $net
}

# Buffers that drove only SI pins now drive nothing.
set unloaded 0
dict for {name buffer} $old_buffers {
  if {[string match scan_in_buffer_* $name]} continue
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr unloaded
  }
}

# ----------------------------------------------------------------------
# Check and chain list
# ----------------------------------------------------------------------

# Links by kind: within one leaf, to a leaf on the same parent net, or
# to any other leaf
proc link_kinds {order} {
  set kinds [dict create same 0 sibling 0 other 0]
  for {set index 1} {$index < [llength $order]} {incr index} {
    set launch  [[[lindex $order $index-1] findITerm CLK] getNet]
    set capture [[[lindex $order $index] findITerm CLK] getNet]
    if {$launch eq $capture} {
      dict incr kinds same
    } elseif {[leaf_parent $launch] eq [leaf_parent $capture] && [leaf_parent $launch] ne ""} {
      dict incr kinds sibling
    } else {
      dict incr kinds other
    }
  }
  return $kinds
}

set listing [open $::env(ARGYLE_SCAN_CHAINS) w]
set total_before 0
set total_after  0
dict for {chain entry} $chains {
  lassign $entry chain_clock before after
  if {[trace_chain $chain] ne $after} {
    close $listing
    error "scan_reorder: chain $chain does not trace as restitched"
  }
  puts $listing "chain $chain $chain_clock [llength $after] [lmap flop $after {$flop getName}]"

  set ends [list [scan_pin_point "scan_in\[$chain\]"]]
  set length_before [wire_length [concat $ends [lmap flop $before {centre $flop}] [list [scan_pin_point "scan_out\[$chain\]"]]]]
  set length_after  [wire_length [concat $ends [lmap flop $after {centre $flop}] [list [scan_pin_point "scan_out\[$chain\]"]]]]
  incr total_before $length_before
  incr total_after  $length_after
  set kinds_before [link_kinds $before]
  set kinds_after  [link_kinds $after]
  puts [format "Scan chain %2d on %-10s %5d flops  links within a leaf %5d (was %5d), to a sibling leaf %4d (was %4d), other %4d (was %4d)  wire %7.0f um (was %7.0f)" \
    $chain $chain_clock [llength $after] \
    [dict get $kinds_after same] [dict get $kinds_before same] \
    [dict get $kinds_after sibling] [dict get $kinds_before sibling] \
    [dict get $kinds_after other] [dict get $kinds_before other] \
    [expr {$length_after / double($dbu)}] [expr {$length_before / double($dbu)}]]
}
close $listing
puts [format "scan_reorder: 16 chains restitched, %.0f um of scan wire (was %.0f), %d buffers left without loads removed" \
  [expr {$total_after / double($dbu)}] [expr {$total_before / double($dbu)}] $unloaded]
