# ----------------------------------------------------------------------
# incremental_route.tcl
# Detailed route of the nets that lost their wires
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Markers of the unedited wires
# ----------------------------------------------------------------------

# Read back, the signed-off 1.0 wires show about 700 markers in the
# router's own check (end-of-line keep-out and spacing on M2 to M5, most on
# one net alone), which the sign-off's routing check and the kit's DRC deck
# do not find (drt::check_drc on the 1.0 final database). The router
# rips up and reroutes every net near such a marker, clock roots among
# them, and in its first iteration it sweeps the whole die whatever is
# left to route (15 minutes on eight threads). Every net that keeps its
# wires is therefore held as special wiring while the router runs: its
# shapes become fixed, the router checks new wires against them and
# nothing between two of them, and only the open nets are routed. A held
# net's global-route guides are kept aside meanwhile (the router stops
# with DRT-0218 on guides of a special net) and restored after, for the
# next round's incremental global route.
proc hold_wires {} {
  global block
  set held {}
  set path  [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set paths [odb::new_dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getVia] }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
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

# Routes every signal and clock net that has no wires and returns the
# names of all nets that the route touched. start_cells is a dict whose
# keys are the cells of the start database.
proc route_open_nets {drc_report start_cells} {
  global block
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
  }
  puts "route: [llength $open_nets] nets to route"

  # Markers that stay after eight iterations are against held wires, which
  # the router cannot move; those nets are released for the next attempt.
  set arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter 8]
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

  set routed [dict create]
  foreach name $open_nets { dict set routed $name 1 }

  # A net of a new marker loses its wires and is routed again, with any
  # net that the router names in a DRT-1231 stop.
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    clear_access_points
    set held [hold_wires]
    puts "route: attempt $attempt, [llength $held] nets held as special wiring"
    set failed [catch {detailed_route {*}$arguments} message]
    release_wires $held
    if {$failed} {
      if {![regexp {Pin (\S+) does not have access point} $message -> pin]} { error $message }
      puts "route: attempt $attempt stopped, $pin has no access point"
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set retry {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend retry $net }
      }
    } else {
      set retry {}
      set new_markers 0
      foreach marker [read_markers $drc_report] {
        lassign $marker type box sources
        set own 0
        foreach source $sources {
          if {[string match "net:*" $source] && [dict exists $routed [string range $source 4 end]]} { set own 1 }
          if {[string match "inst:*" $source] && ![dict exists $start_cells [string range $source 5 end]]} { set own 1 }
        }
        if {!$own} continue
        incr new_markers
        foreach source $sources {
          if {![string match "net:*" $source]} continue
          set net [$block findNet [string range $source 4 end]]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend retry $net }
        }
      }
      puts "route: attempt $attempt left $new_markers new markers on [llength [lsort -unique $retry]] nets"
      if {$new_markers == 0} break
    }
    # A released net's stored guides are those of the 1.0 route, which the
    # router rejects (DRT-0218, run t2), so every net is routed globally
    # again; the held nets keep their wires.
    foreach net [lsort -unique $retry] {
      dict set routed [$net getName] 1
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route
  }
  if {$attempt > 3} { error "route: new markers left after three attempts ($drc_report)" }
  puts "route: [dict size $routed] nets routed"

  return [lsort [dict keys $routed]]
}
