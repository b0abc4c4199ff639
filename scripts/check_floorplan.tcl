# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

# Run in openroad with PLACED_ODB, FLOW_CONFIG and OUTLINE set. Every
# check prints one line; any failure, a missing input or a line that
# cannot be read ends the run with exit status 1.

set failures 0

proc report {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc stop {message} {
  puts "FAIL  check_floorplan        $message"
  exit 1
}

foreach variable {PLACED_ODB FLOW_CONFIG OUTLINE} {
  if {![info exists ::env($variable)]} { stop "$variable is not set" }
  if {![file readable $::env($variable)]} { stop "cannot read $variable = $::env($variable)" }
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

# Only plain assignments are read. A setting that is missing stops the run.
proc read_setting {path name} {
  set found ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*:?=\\s*(.*?)\\s*$" $line -> value]} {
      set found $value
    }
  }
  close $file
  if {$found eq ""} { stop "no $name in $path" }
  return $found
}

set max_layer [read_setting $::env(FLOW_CONFIG) MAX_ROUTING_LAYER]
set core_area [read_setting $::env(OUTLINE) CORE_AREA]
set die_area  [read_setting $::env(OUTLINE) DIE_AREA]
foreach {name value} [list CORE_AREA $core_area DIE_AREA $die_area] {
  set numbers [lmap number $value {expr {[string is double -strict $number] ? $number : [continue]}}]
  if {[llength $value] != 4 || [llength $numbers] != 4} {
    stop "cannot read $name = '$value' in $::env(OUTLINE)"
  }
}

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

if {[catch {read_db $::env(PLACED_ODB)} message]} {
  stop "cannot read $::env(PLACED_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(PLACED_ODB) holds no block" }
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

# The die must be the outline that the flow computed.
set expected_die [lmap value $die_area {expr {round($value * $dbu)}}]
set actual_die   [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
report outline [expr {$expected_die eq $actual_die}] \
  [format "die %.3f x %.3f um, flow settings %s" $die_width $die_height $die_area]

# 3:2 within 0.3%. The core is a whole number of 0.27 um rows and
# 0.054 um sites, which moves the ratio by at most 0.2%.
set aspect [expr {$die_width / $die_height}]
set core_aspect [expr {$core_width / $core_height}]
report aspect [expr {abs($aspect - 1.5) <= 0.0045 && abs($core_aspect - 1.5) <= 0.0045}] \
  [format "die %.4f, core %.4f, target 1.5000" $aspect $core_aspect]

# Utilization counts standard cells (taps included, fill not) and macros
# over the core. The outline is computed at 52.0% from the synthesized
# cells with scan flops and an estimate of the taps. Placement then
# removes the synthesis buffers and adds port and repair buffers, which
# moved utilization by 0.4 points on the first runs, so the band is one
# point either way.
set cell_area  0.0
set macro_area 0.0
set taps 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} { incr taps }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
report utilization [expr {$utilization >= 51.0 && $utilization <= 53.0}] \
  [format "%.2f%% (cells %.1f um2 with %d taps, macros %.1f um2, core %.1f um2), band 51.0 to 53.0" \
    $utilization $cell_area $taps $macro_area [expr {$core_width * $core_height}]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set sram_count [llength [lmap inst $macros {
  expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}
}]]
report macro_count [expr {$sram_count == 8 && [llength $macros] == 8}] \
  "[llength $macros] macros, $sram_count fakeram_256x64"

set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
set covered_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] && [$mbox xMin] < [$box xMax]
        && [$box yMin] < [$mbox yMax] && [$mbox yMin] < [$box yMax]} {
      incr covered_cells
      break
    }
  }
}
if {$covered_cells} {
  lappend illegal "$covered_cells standard cells under a macro"
}
report macro_legal [expr {[llength $illegal] == 0}] \
  [expr {[llength $illegal] ? [join $illegal "; "] : "fixed, inside the core, on grid, apart"}]

# Columns by x from west to east: pins west, east, west, east, so that the
# outer macros face the outer sides and the inner two the middle channel.
set columns [lsort -unique -integer [lmap inst $macros {[$inst getBBox] xMin}]]
set rows    [lsort -unique -integer [lmap inst $macros {[$inst getBBox] yMin}]]
set expected_orientation {R0 MY R0 MY}
set wrong {}
foreach inst $macros {
  set column [lsearch $columns [[$inst getBBox] xMin]]
  if {[llength $columns] == 4 && [$inst getOrient] ne [lindex $expected_orientation $column]} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
report macro_orientation [expr {[llength $columns] == 4 && [llength $rows] == 2 && ![llength $wrong]}] \
  [expr {[llength $columns] == 4 && [llength $rows] == 2 && ![llength $wrong] \
    ? "2 rows of 4, columns R0 MY R0 MY" \
    : "[llength $columns] columns and [llength $rows] rows, [llength $wrong] in a wrong orientation [join $wrong {; }]"}]

# ----------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------

# The pin edge of each macro is found from its placed signal pins. The
# channel is the 8 um strip beside that edge over the macro's height.
proc pin_side {inst} {
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$centre - [$box xMin] < [$box xMax] - $centre} { incr low } else { incr high }
  }
  return [expr {$low > $high ? "west" : "east"}]
}

set channel_width 8.0
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[pin_side $inst] eq "west"} {
    set left  [expr {[$box xMin] - round($channel_width * $dbu)}]
    set right [$box xMin]
  } else {
    set left  [$box xMax]
    set right [expr {[$box xMax] + round($channel_width * $dbu)}]
  }
  lappend channels [list [$inst getName] $left [$box yMin] $right [$box yMax]]
}

set narrow {}
foreach channel $channels {
  lassign $channel name x1 y1 x2 y2
  foreach other $macros {
    set obox [$other getBBox]
    if {$x1 < [$obox xMax] && [$obox xMin] < $x2 && $y1 < [$obox yMax] && [$obox yMin] < $y2} {
      lappend narrow "$name channel meets [$other getName]"
    }
  }
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    lappend narrow "$name channel leaves the core"
  }
}
report channel_width [expr {![llength $narrow]}] \
  [expr {[llength $narrow] ? [join $narrow "; "] : "[llength $channels] pin edges with 8 um clear"}]

# Taps and buffers may stand in a channel (the plan keeps the channels for
# hold and repair buffers); any other cell may not.
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|BUF|HB|INV)} [$master getName]]} continue
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend intruders "[$inst getName] ([$master getName])"
      break
    }
  }
}
report channel_clear [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] logic cells, first [lrange $intruders 0 4]" \
                              : "no logic cell in a pin channel"}]

# Keep-outs: a placement blockage over each channel, and no row under or
# within 0.5 um of a macro.
set uncovered 0
foreach channel $channels {
  lassign $channel name x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 + $dbu / 10 && [$box xMax] >= $x2 - $dbu / 10
        && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} { incr uncovered }
}
set halo [expr {round(0.5 * $dbu)}]
set rows_under 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set mbox [$inst getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax]
        && [$box yMin] < [$mbox yMax] && [$mbox yMin] < [$box yMax]} {
      incr rows_under
      break
    }
  }
}
report keep_outs [expr {$uncovered == 0 && $rows_under == 0}] \
  "$uncovered of [llength $channels] channels without blockage, $rows_under rows under or beside a macro"

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# The edge of a port is the die side that its pin touches.
proc port_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box yMin] == [$die yMin]} { return south }
    }
  }
  return none
}

proc port_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The centre band is the island between its outer channel edges.
set band_left  [expr {[lindex $columns 0] - round($channel_width * $dbu)}]
set band_right [expr {[tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]] + round($channel_width * $dbu)}]
set height [$die yMax]

# Each rule: port pattern, edge, and the span along the edge in die
# fractions (y for west and east, x for north and south), or the band.
set rules {
  {lane0_*     west  0.75 1.00}
  {lane1_*     west  0.50 0.75}
  {lane2_*     west  0.25 0.50}
  {lane3_*     west  0.00 0.25}
  {dac_code*   east  0.25 1.00}
  {core_clk    east  0.45 0.55}
  {core_rst_n  east  0.45 0.55}
  {bc_*        east  0.00 0.25}
  {stream_in*  north band band}
  {stream_out* south band band}
  {scan_*      south 0.00 west}
  {test_mode   south 0.00 west}
}

set misplaced {}
set unmatched {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  incr ports
  set name [$bterm getName]
  set rule ""
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} { set rule $candidate; break }
  }
  if {$rule eq ""} { lappend unmatched $name; continue }
  lassign $rule pattern edge low high
  lassign [port_centre $bterm] x y
  set along [expr {$edge in {west east} ? $y : $x}]
  set length [expr {$edge in {west east} ? [$die yMax] : [$die xMax]}]
  if {$low eq "band"} {
    set from $band_left
    set to   $band_right
  } elseif {$high eq "west"} {
    set from 0
    set to   $band_left
  } else {
    set from [expr {$low * $length}]
    set to   [expr {$high * $length}]
  }
  if {[port_edge $bterm] ne $edge || $along < $from || $along > $to} {
    lappend misplaced "$name ([port_edge $bterm] at [format %.2f [um $along]] um)"
  }
}
report port_edges [expr {![llength $misplaced] && ![llength $unmatched]}] \
  [expr {[llength $misplaced] || [llength $unmatched] \
    ? "[llength $misplaced] off their edge [lrange $misplaced 0 3], [llength $unmatched] without a rule [lrange $unmatched 0 3]" \
    : "$ports signal ports on their planned edges"}]

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set top_layer [$tech findLayer $max_layer]
if {$top_layer eq "NULL"} { stop "MAX_ROUTING_LAYER $max_layer is no layer of the technology" }
set top_level [$top_layer getRoutingLevel]

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
    }
  }
}
foreach inst $macros {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high_pins "[$inst getName]/[$mterm getName]"
        }
      }
    }
  }
}
report routing_layers [expr {$max_layer eq "M7" && ![llength $high_pins]}] \
  "MAX_ROUTING_LAYER $max_layer, [llength $high_pins] signal pins above it"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set missing {}
for {set chain 0} {$chain < 16} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
  }
}
foreach port {scan_en test_mode scan_in\[16\] scan_out\[16\]} {
  if {[$block findBTerm $port] eq "NULL"} {
    if {$port in {scan_en test_mode}} { lappend missing $port }
  } elseif {[string match scan_*16* $port]} {
    lappend missing "$port (more than 16 chains)"
  }
}
report scan_ports [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "missing or extra: $missing" : "16 chains, scan_en, test_mode"}]

# Follows a net back through buffers, inverters and clock gates to the
# port that drives it; returns "" where logic or a flop drives it.
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|ICG)} $master]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set tie [$block findNet scan_tie_low]
set tied 0
foreach flop $scan_flops {
  if {$tie ne "NULL" && [[$flop findITerm SI] getNet] eq $tie} { incr tied }
}

set off_enable {}
foreach flop $scan_flops {
  if {[source_port [[$flop findITerm SE] getNet]] ne "scan_en"} { lappend off_enable [$flop getName] }
}
report scan_enable [expr {[llength $scan_flops] > 0 && ![llength $off_enable]}] \
  "[llength $scan_flops] scan flops, [llength $off_enable] with SE not on scan_en [lrange $off_enable 0 2]"

# Scan pins and flops reached from a net through buffers and inverters,
# as "pin" or "flop" entries, so that hold and repair buffers on a scan
# path are passed over.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list pin [$bterm getName]] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

if {$tied == [llength $scan_flops]} {
  report scan_chains 1 "not stitched yet: every SI on scan_tie_low"
} else {
  # Stitched: each chain runs from scan_in[k] through SI and QN to
  # scan_out[k], every flop of one chain on one clock, and no chain ends
  # on a synchronizer's first stage.
  set faults {}
  set on_chain 0
  set lengths {}
  set traced [dict create]
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set order {}
    set end_pin ""
    while {[llength $order] <= [llength $scan_flops]} {
      set loads [scan_loads $net]
      set flops [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
      set pins  [lmap load $loads {expr {[lindex $load 0] eq "pin" ? [lindex $load 1] : [continue]}}]
      if {[llength $flops] > 1} {
        lappend faults "chain $chain forks after [llength $order] flops"
        break
      }
      if {![llength $flops]} {
        set end_pin [lindex $pins 0]
        break
      }
      set next [lindex $flops 0]
      dict set clocks [source_port [[$next findITerm CLK] getNet]] 1
      lappend order [$next getName]
      set net [[$next findITerm QN] getNet]
    }
    incr on_chain [llength $order]
    lappend lengths [llength $order]
    dict set traced $chain $order
    if {$end_pin ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain ends at '$end_pin'"
    }
    if {[dict size $clocks] != 1 || [dict exists $clocks ""]} {
      lappend faults "chain $chain clocks [dict keys $clocks]"
    }
    if {[llength $order] && [string match *first_stage* [lindex $order end]]} {
      lappend faults "chain $chain ends on [lindex $order end]"
    }
  }
  if {$on_chain != [llength $scan_flops]} {
    lappend faults "$on_chain of [llength $scan_flops] scan flops on chains"
  }

  # The chain list that the scan stage wrote must match the trace.
  if {[info exists ::env(SCAN_CHAINS)]} {
    if {![file readable $::env(SCAN_CHAINS)]} { stop "cannot read SCAN_CHAINS = $::env(SCAN_CHAINS)" }
    set listing [open $::env(SCAN_CHAINS)]
    set listed 0
    while {[gets $listing line] >= 0} {
      if {![regexp {^chain (\d+) (\S+) (\d+) (.*)$} $line -> chain clock count names]} {
        close $listing
        stop "cannot read line '[string range $line 0 60]' of $::env(SCAN_CHAINS)"
      }
      incr listed
      if {![dict exists $traced $chain] || [dict get $traced $chain] ne $names || [llength $names] != $count} {
        lappend faults "chain $chain differs from the chain list"
      }
    }
    close $listing
    if {$listed != 16} { lappend faults "chain list holds $listed chains" }
  }

  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  report scan_chains [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] \
      : "16 chains, one clock each, $shortest to $longest flops, ends clear of synchronizer first stages"}]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed on $::env(PLACED_ODB)"
  exit 1
}
puts "check_floorplan: PASS on $::env(PLACED_ODB)"
exit 0
