# ----------------------------------------------------------------------
# views.tcl
# Liberty, SPEF and abstract LEF of one corner
# ----------------------------------------------------------------------

# Run through the flow's 'run' target once for each corner, with CORNERS
# naming that corner alone: with several corners loaded, a fast view took
# the slow clock-to-output and hid hold misses at the next level.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ARGYLE_FINAL_ODB)

set corner $::env(ARGYLE_VIEW_CORNER)
set views  $::env(ARGYLE_VIEWS)

# The timing model counts an input's driving cell into every arc, so the
# views read the functional constraints without set_driving_cell.
set source [open $::env(ARGYLE_FUNC_SDC)]
set text   [read $source]
close $source
set undriven $::env(RESULTS_DIR)/7_views_func_undriven.sdc
set copy [open $undriven w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $text {}]
close $copy

set ::clock_tree_built 1
read_sdc $undriven
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners' SPEF share it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/argyle_ser_$corner.spef
read_spef $views/argyle_ser_$corner.spef

# ----------------------------------------------------------------------
# Timing model and abstract
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name argyle_ser_$corner -cell_name argyle_ser \
  $views/argyle_ser_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/argyle_ser.lef
}
