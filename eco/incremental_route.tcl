# ----------------------------------------------------------------------
# incremental_route.tcl
# Detailed route of the nets that lost their wires
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Held and fixed wires
# ----------------------------------------------------------------------

# Read back, the signed-off 1.0 wires show about 700 markers in the
# router's own check (end-of-line keep-out and spacing on M2 to M5, most on
# one net alone), which the sign-off's routing check and the kit's DRC deck
# do not find. The router rips up and reroutes every net near such a
# marker, clock roots among them, so no net that keeps its 1.0 wires may
# be routed again. Two means hold them.
#
# A net far from the nets to route is held as special wiring: its shapes
# become fixed shapes and the router does not route it. The router does not
# check corner spacing or end of line against special wiring, though (run
# eco1a: 122 sign-off misses between routed and held nets), so a net with
# a wire near the nets to route is fixed instead. Its wire is given the
# FIXED path type, with which the router's reader marks the net fixed: the
# router checks its shapes with every rule, never rips the net up and never
# writes it back. The type is set through DEF text, read back in place of
# the wire, because the Tcl wire decoder cannot read the router's patches;
# after the route the same text with its ROUTED type restores the wire
# exactly (27,460 nets of the 1.0 database read back so gave the same
# wire data, entry for entry). A net near them that reaches a pin with an M2
# shape is held all the same (below).

# Shapes of a wire, each as {xMin yMin arguments}, where the arguments
# create the same shape as special wiring
proc wire_shapes {wire} {
  set path  [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set paths [odb::new_dbWirePathItr]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      # The shape is the iterator's own and changes with each step, so its
      # values are copied.
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        lappend shapes [list [$box xMin] [$box yMin] [list $via {*}[$box getViaXY]]]
      } else {
        lappend shapes [list [$box xMin] [$box yMin] \
          [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $shapes
}

# Names of the routed nets with a wire in one of the 2 um bins
proc nets_in_bins {bins} {
  global block
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape x y
      if {[dict exists $bins "[expr {$x / 2000}],[expr {$y / 2000}]"]} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

# Every routed net outside keep becomes special wiring. A held net's
# global-route guides are kept aside meanwhile (the router stops with
# DRT-0218 on guides of a special net) and restored after, for the next
# round's incremental global route.
proc hold_wires {keep} {
  global block
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $keep [$net getName]]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      odb::dbSBox_create $swire {*}[lindex $shape 2] NONE
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  return $held
}

# DEF statements of the routed nets, without their connections, by name
proc routed_net_text {path} {
  write_def $path
  set file [open $path]
  set text [read $file]
  close $file
  file delete $path
  set start [string first "\nNETS " $text]
  set end   [string first "\nEND NETS" $text]
  set statements [dict create]
  foreach chunk [split [string map {"\n    - " "\x01- "} [string range $text $start $end]] "\x01"] {
    if {![string match "- *" $chunk] || ![string match "*+ ROUTED*" $chunk]} continue
    regsub {^(- \S+)[^+]*} $chunk {\1 } chunk
    dict set statements [lindex [split $chunk] 1] $chunk
  }
  return $statements
}

# Replaces the wires of the nets by their statements, with the path type
# given
proc read_net_text {path statements names type} {
  global block
  set file [open $path w]
  puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
  puts $file "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;\nNETS [llength $names] ;"
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set statement [dict get $statements $name]
    if {$type eq "FIXED"} { regsub {\+ ROUTED} $statement {+ FIXED} statement }
    puts $file $statement
  }
  puts $file "END NETS\nEND DESIGN"
  close $file
  read_def -floorplan_initialize $path
  file delete $path
}

# The scan enable pin of the SDFH flops has a 1 um M2 shape inside the
# cell, and the 1.0 route joins it anywhere along that shape, while its
# access points lie at its ends (response_address[6]_reg/SE: wire at the
# west end, access point at x = 1.215 um of the cell, the east end). A
# worker whose box holds the old joint but no access point stops the
# router with DRT-1231 (runs eco1b and f1, third pass; trial p2b on the D
# pin of u_link_ctrl.base_slot[1]_reg, whose M2 shape is 0.15 um long).
# The worker reads the pins of every net with wires in its box, fixed nets
# included (trials e, f, h and i stopped so), so a net that reaches a pin
# with an M2 shape is held as special wiring, whose shapes the worker
# reads as obstacles only.
proc on_m2_pin {net} {
  global m2_terms
  if {![info exists m2_terms]} {
    set m2_terms [dict create]
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                dict set m2_terms "[$master getName]/[$mterm getName]" 1
              }
            }
          }
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $m2_terms "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"]} { return 1 }
  }
  return 0
}

# 2 um bins that the guides of the nets reach
proc guide_bins {names} {
  global block
  set bins [dict create]
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      for {set i [expr {[$box xMin] / 2000}]} {$i <= [$box xMax] / 2000} {incr i} {
        for {set j [expr {[$box yMin] / 2000}]} {$j <= [$box yMax] / 2000} {incr j} {
          dict set bins "$i,$j" 1
        }
      }
    }
  }
  return $bins
}

# The router clears the wires of special nets when it writes its result
# (run t1: 54,107 nets held, 1,047 with wires after the first attempt), so
# each held net's own wire is detached while it runs and attached again
# after.
proc release_wires {held} {
  set replaced 0
  foreach item $held {
    lassign $item net wire guides
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr replaced
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }
  if {$replaced} { puts "route: the router wrote wires on $replaced held nets, discarded" }
}

# The routed database keeps the access points that the routing stage chose,
# and each cell's index into that catalog. New cells have none, and with
# the two mixed the router stops with DRT-1231 on a pin whose stored point
# no longer fits, or crashes writing the points back. The catalog is
# cleared so that the router computes pin access for every cell afresh;
# no shape changes.
proc clear_access_points {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 16} {incr index} { $mpin clearPinAccess $index }
      }
    }
  }
  foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
}

# Cells of the start database, as keys of a dict
proc read_start_cells {path} {
  set cells [dict create]
  set file [open $path]
  while {[gets $file name] >= 0} { dict set cells $name 1 }
  close $file
  return $cells
}

proc read_markers {path} {
  set markers {}
  set file [open $path]
  set text [read $file]
  close $file
  foreach block [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
    set lines [split [string trim $block] "\n"]
    set type [string trim [lindex $lines 0]]
    set sources {}
    set box {}
    foreach line [lrange $lines 1 end] {
      set line [string trim $line]
      if {[string match "srcs:*" $line]} { set sources [lrange [split $line] 1 end] }
      if {[string match "bbox*" $line]} { set box [string range $line [string first "(" $line] end] }
    }
    lappend markers [list $type $box $sources]
  }
  return $markers
}

# Names of the signal and clock nets whose wires on the layers pass through
# one of the rectangles, each given as {x0 y0 x1 y1 net} with its own net
# excepted
proc nets_near_rects {rects layers} {
  global block
  set bins [dict create]
  foreach rect $rects {
    dict lappend bins "[expr {[lindex $rect 0] / 2000}],[expr {[lindex $rect 1] / 2000}]" $rect
  }
  set path  [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set paths [odb::new_dbWirePathItr]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} continue
        for {set i [expr {([$box xMin] - 2000) / 2000}]} {!$hit && $i <= [$box xMax] / 2000} {incr i} {
          for {set j [expr {([$box yMin] - 2000) / 2000}]} {!$hit && $j <= [$box yMax] / 2000} {incr j} {
            if {![dict exists $bins "$i,$j"]} continue
            foreach rect [dict get $bins "$i,$j"] {
              lassign $rect x0 y0 x1 y1 own
              if {$own eq $name} continue
              if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} { lappend nets $name }
  }
  return $nets
}

# Nets whose M1 or M2 wires pass within margin of one of the pins
proc nets_beside_pins {iterms margin} {
  set rects {}
  foreach iterm $iterms {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
    set rect [$iterm getBBox]
    lappend rects [list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
                        [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}] [[$iterm getNet] getName]]
  }
  return [nets_near_rects $rects {M1 M2}]
}

# Entry count and checksums of a net's wire data, the router's patches
# included. The path shapes alone missed the patch that a reroute along
# the same path can add (run eco1d: read_data[31] of SRAM bank 7 kept its
# 1.0 shapes and gained an M3 patch, which made a corner-spacing miss).
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  set count [$wire count]
  set sum 0
  set squares 0
  for {set index 0} {$index < $count} {incr index} {
    set value [expr {[$wire getOpcode $index] * 1000003 + [$wire getData $index]}]
    incr sum $value
    set squares [expr {($squares + $value * $value) % 2147483647}]
  }
  return "$count $sum $squares"
}

# Names of the signal and clock nets whose wires differ from those of the
# same net in the start database, new nets included
proc nets_changed_from {start_odb} {
  global block
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_odb
  set start_block [[$start_db getChip] getBlock]
  set start [dict create]
  foreach net [$start_block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} { dict set start [$net getName] [wire_signature $net] }
  }
  odb::dbDatabase_destroy $start_db
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [wire_signature $net]} { lappend changed $name }
  }
  return $changed
}

# ----------------------------------------------------------------------
# Router's check of the changed nets
# ----------------------------------------------------------------------

# The router does not check corner spacing and end of line against special
# wiring: run eco1a's route ended with no router marker, and sign-off found
# 115 corner-spacing and 7 end-of-line misses, each between a net that the
# ECO routed and a held one. The router's own check finds all 122 at their
# places on eco1a's routed database read back in a new session. Run in the
# routing session itself, the check missed them, and the next
# detailed_route stopped with DRT-0053 (run r2), so it runs in a session of
# its own. Markers of one net alone are left out, since the read-back 1.0
# wires carry hundreds of them that neither sign-off nor the kit's deck
# finds.
proc nets_against_other_wires {report nets start_cells previous} {
  global block

  # Checked over the whole die at once, the check took 30 GB (eco1a's
  # database at seven threads), so it runs tile by tile, over the tiles
  # that the routed nets' pins span.
  set die  [$block getDieArea]
  set tile 40000
  set tiles [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "check: no net $name" }
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 [$die xMin]
    set y1 [$die yMin]
    foreach iterm [$net getITerms] {
      set rect [$iterm getBBox]
      set x0 [expr {min($x0, [$rect xMin])}]
      set y0 [expr {min($y0, [$rect yMin])}]
      set x1 [expr {max($x1, [$rect xMax])}]
      set y1 [expr {max($y1, [$rect yMax])}]
    }
    for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
      for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} { dict set tiles "$i $j" 1 }
    }
  }
  set margin 1000
  set text ""
  foreach key [lsort [dict keys $tiles]] {
    lassign $key i j
    set box [list [expr {max([$die xMin], $i * $tile - $margin)}] [expr {max([$die yMin], $j * $tile - $margin)}] \
                  [expr {min([$die xMax], ($i + 1) * $tile + $margin)}] [expr {min([$die yMax], ($j + 1) * $tile + $margin)}]]
    drt::check_drc -box $box -output_file $report.tile
    set file [open $report.tile]
    append text [read $file]
    close $file
  }
  file delete $report.tile
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  puts "check: [dict size $tiles] tiles of [expr {$tile / 1000}] um"

  set checked [dict create]
  foreach name $nets { dict set checked $name 1 }
  set retry {}
  set rects {}
  set beside 200
  set count 0
  foreach marker [read_markers $report] {
    lassign $marker type box sources
    set own 0
    set names {}
    foreach source $sources {
      if {[string match "net:*" $source]} {
        set name [string range $source 4 end]
        lappend names $name
        if {[dict exists $checked $name]} { set own 1 }
      }
      if {[string match "inst:*" $source] && ![dict exists $start_cells [string range $source 5 end]]} { set own 1 }
    }
    if {!$own || [llength $sources] < 2} continue
    incr count

    # A net that keeps its 1.0 wires stays fixed, and the changed net
    # beside it is routed again. A net on an M2 pin is held instead, and
    # the router does not see corner spacing against held wires, so such a
    # net goes back as well (trial j: 34 of 44 markers were corner spacing
    # against such a net).
    set sent {}
    foreach name $names {
      if {[dict exists $checked $name] || [on_m2_pin [$block findNet $name]]} { lappend sent $name }
    }
    if {[llength $sent]} {
      lappend retry {*}$sent
    } else {
      lappend retry {*}$names
    }
    if {[regexp {\(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $box -> bx0 by0 bx1 by1]} {
      lappend rects [list [expr {round($bx0 * 1000) - $beside}] [expr {round($by0 * 1000) - $beside}] \
                          [expr {round($bx1 * 1000) + $beside}] [expr {round($by1 * 1000) + $beside}] ""]
    }
  }
  set retry [lsort -unique $retry]
  puts "check: [llength $nets] routed nets, $count markers against other wires on [llength $retry] nets"

  # The router reroutes the same nets alike, so a marker that the last pass
  # left on the same nets comes back (run eco1d, checks 5 to 7: one corner
  # of two VIA23 enclosures on M3, 18 by 8 nm apart, which the router does
  # not report). The nets beside such markers go back with them.
  set repeated [expr {[llength $retry] > 0}]
  foreach name $retry {
    if {$name ni $previous} { set repeated 0 }
  }
  if {$repeated} {
    set retry [lsort -unique [concat $retry [nets_near_rects $rects {M1 M2 M3 M4 M5}]]]
    puts "check: the markers repeat the last check's, [llength $retry] nets with those beside them"
  }
  return $retry
}

# ----------------------------------------------------------------------
# Route of the open nets
# ----------------------------------------------------------------------

# Routes every signal and clock net that has no wires and returns their
# names
proc route_open_nets {drc_report} {
  global block
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
  }
  puts "route: [llength $open_nets] nets to route"

  clear_access_points
  set fixed {}
  set on_m2 0
  foreach name [nets_in_bins [guide_bins $open_nets]] {
    if {[on_m2_pin [$block findNet $name]]} {
      incr on_m2
    } else {
      lappend fixed $name
    }
  }
  set keep [dict create]
  foreach name $fixed { dict set keep $name 1 }
  set statements [routed_net_text [file rootname $drc_report]_nets.def]
  set held [hold_wires $keep]
  read_net_text [file rootname $drc_report]_fixed.def $statements $fixed FIXED
  puts "route: [llength $fixed] nets beside them fixed, [llength $held] held as special wiring ($on_m2 of them near, on M2 pins)"

  set arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter 8]
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$arguments

  read_net_text [file rootname $drc_report]_routed.def $statements $fixed ROUTED
  release_wires $held

  set routed [dict create]
  foreach name $open_nets { dict set routed $name 1 }
  set new_markers 0
  foreach marker [read_markers $drc_report] {
    lassign $marker type box sources
    foreach source $sources {
      if {[string match "net:*" $source] && [dict exists $routed [string range $source 4 end]]} {
        incr new_markers
        break
      }
    }
  }
  puts "route: the router left $new_markers markers on the routed nets"
  return $open_nets
}
