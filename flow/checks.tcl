# ----------------------------------------------------------------------
# checks.tcl
# Flow checks that stop the run on a fault
# ----------------------------------------------------------------------

# Reads an SDC and fails on any message, so that a query that matches
# nothing, or an exception left without objects, stops the flow.
proc check_sdc {path} {
  if {![file readable $path]} {
    error "check_sdc: cannot read $path"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $path} message]
  set text [string trim [sta::redirect_string_end]]
  if {$failed} {
    error "check_sdc: [file tail $path] stops: $message"
  }
  if {$text ne ""} {
    puts $text
    error "check_sdc: [file tail $path] has constraints that match nothing or fail (above)"
  }
  puts "check_sdc: [file tail $path] read without messages"
}

# check_setup must report nothing: no unconstrained endpoint, unclocked
# register, loop or clock fault.
proc check_constrained {label} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    error "check_constrained: check_setup in $label is not clean (above)"
  }
  puts "check_constrained: check_setup in $label is clean"
}

# Every macro fixed, inside the core, on the manufacturing grid and clear
# of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core  [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
  if {![llength $macros]} {
    error "check_macros: no macro found"
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at $x $y is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "check_macros: [llength $faults] illegal or overlapping macros (above)"
  }
  puts "check_macros: [llength $macros] macros fixed, inside the core, on grid, apart"
}

# Every supply pin of every instance on a supply net of its kind, and
# each supply net joined to its grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 20} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "check_supplies: $faults unconnected supply pins"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "check_supplies: $net grid: $message"
    }
  }
  puts "check_supplies: every supply pin connected, VDD and VSS grids whole"
}
