# ----------------------------------------------------------------------
# io_place.tcl
# Pins by interface and edge
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# The centre band is the SRAM island's width, found from the placed macros.
set band_llx $die_width
set band_urx 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set band_llx [expr {min($band_llx, [$box xMin] / double($dbu) - 8.0)}]
  set band_urx [expr {max($band_urx, [$box xMax] / double($dbu) + 8.0)}]
}

# Spreads a list of pins evenly over one edge between two coordinates,
# first pin at the start. Horizontal pins are on M4, vertical ones on M5.
proc place_edge {pins edge start end} {
  set block [ord::get_db_block]
  set die_width  [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set die_height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  if {$edge in {west east}} {
    set layer M4
    set size {0.240 0.024}
  } else {
    set layer M5
    set size {0.024 0.240}
  }
  set count [llength $pins]
  set step  [expr {($end - $start) / double($count)}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Bits of a bus from the first index to the last, either way
proc bus {name first last} {
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend bits "${name}\[$bit\]" }
  return $bits
}

# ----------------------------------------------------------------------
# West: eDP lanes, lane 0 north
# ----------------------------------------------------------------------

# Each lane has a quarter of the edge, with its clock and reset in the
# middle of its data bits.
set slice [expr {$die_height / 4.0}]
foreach lane {0 1 2 3} {
  set top [expr {$die_height - $lane * $slice}]
  set pins [concat [bus lane${lane}_data 39 20] lane${lane}_clk lane${lane}_rst_n [bus lane${lane}_data 19 0]]
  place_edge $pins west [expr {$top - $slice}] $top
}

# ----------------------------------------------------------------------
# East: DAC codes, core clock at the centre, back channel south
# ----------------------------------------------------------------------

set quarter [expr {$die_height / 4.0}]
place_edge [bus dac_code 63 0] east [expr {$quarter + 2.0}] [expr {$die_height / 2.0 - 1.0}]
place_edge {core_rst_n core_clk} east [expr {$die_height / 2.0 - 1.0}] [expr {$die_height / 2.0 + 1.0}]
place_edge [bus dac_code 127 64] east [expr {$die_height / 2.0 + 1.0}] [expr {$die_height - 2.0}]
place_edge [concat bc_rst_n [bus bc_data 7 4] bc_clk [bus bc_data 3 0]] east 2.0 [expr {$quarter - 2.0}]

# ----------------------------------------------------------------------
# North and south: pass-through over the centre band
# ----------------------------------------------------------------------

# Bit b of stream_in and stream_out share one x, so the bus runs straight
# through the band.
place_edge [bus stream_in 0 255] north $band_llx $band_urx
place_edge [bus stream_out 0 255] south $band_llx $band_urx

# ----------------------------------------------------------------------
# South, west part: test
# ----------------------------------------------------------------------

place_edge [concat scan_en test_mode [bus scan_in 0 15] [bus scan_out 0 15]] south \
  2.0 [expr {min($band_llx - 2.0, 40.0)}]

# Fixed, so that the flow's own pin placer leaves every pin where it is
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
