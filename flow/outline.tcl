# ----------------------------------------------------------------------
# outline.tcl
# Core and die outline from the synthesized area
# ----------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

set utilization 0.52
set aspect      1.5
set site_width  0.054
set row_height  0.27

# Tap cells: two end caps on every row segment and a tap in every 50 um
# of row (25 um apart in alternate rows). Rows beside the SRAM island
# (two rows of 42 um macros) are cut into three segments.
set tap_area    [expr {0.108 * 0.27}]
set island_rows [expr {int(2 * 43.0 / $row_height)}]

# ----------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------

# The database already holds the scan flops.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------
# Core size at 52% with taps, 3:2
# ----------------------------------------------------------------------

set taps 0
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set height [expr {sqrt($core_area / $aspect)}]
  set width  [expr {$height * $aspect}]
  set rows   [expr {int($height / $row_height)}]
  set taps   [expr {int($rows * (2 + $width / 50.0) + $island_rows * (4 - 91.0 / 50.0))}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

set rows   [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set height [expr {$rows * $row_height}]
set sites  [expr {round($height * $aspect / $site_width)}]
set width  [expr {$sites * $site_width}]

# Die margin keeps pins clear of the core grid's straps: 4 rows above and
# below, and 1.5 times that on the sides so that the die stays 3:2.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {1.5 * $margin_y}]
set die_width  [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

set outline [open $::env(WORK_HOME)/outline.mk w]
puts $outline "# Written by flow/outline.tcl from [file tail $::env(RESULTS_DIR)]/1_synth.odb"
puts $outline [format "# cells %.1f um2 with scan flops, taps %d (estimate), macros %.1f um2" \
  $cell_area $taps $macro_area]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts $outline [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
close $outline

puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% planned utilization" \
  $width $height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]]
