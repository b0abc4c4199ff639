# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of one mode or model at one corner
# ----------------------------------------------------------------------

# Run through the flow's 'run' target with CORNERS naming one corner
# alone: with several corners loaded, a fast view took the slow
# clock-to-output and hid hold misses at the next level. ARGYLE_VIEW_STEP
# is func (parasitics, the functional SDC, and at the slow corner the
# abstract and netlists), shift (the shift SDC) or model (Liberty).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ARGYLE_FINAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(ARGYLE_VIEW_CORNER)
set step   $::env(ARGYLE_VIEW_STEP)
set views  $::env(ARGYLE_VIEWS)
set spef   $views/argyle_ser_$corner.spef

suppress_message STA 1010

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners' SPEF hold the
# same values; each is written by its own corner's session.
if {$step eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------
# Mode SDC, port delays resolved
# ----------------------------------------------------------------------

if {$step in {func shift}} {
  set view_sdc_helper /opt/signoff/sdc.tcl
  set view_sdc_corner $corner
  set view_sdc_origin "constraints/$step.sdc and [file tail $::env(ARGYLE_FINAL_ODB)]"
  set view_sdc_mode   $step
  set view_sdc_source [expr {$step eq "func" ? $::env(ARGYLE_FUNC_SDC) : $::env(ARGYLE_SHIFT_SDC)}]
  set view_sdc_output $views/argyle_ser_${step}_$corner.sdc

  set ::clock_tree_built 1
  read_sdc $view_sdc_source
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  source $::env(ARGYLE_FLOW_DIR)/view_sdc.tcl
}

# ----------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------

if {$step eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/argyle_ser.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/argyle_ser.v
  write_verilog -include_pwr_gnd $views/argyle_ser_physical.v
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The model counts an input's driving cell into every arc, the clock
# port's too, so it is written from the functional constraints without
# set_driving_cell. OpenSTA sets port delays, port loads and derates
# aside while it writes the model, so its arcs carry no OCV.
if {$step eq "model"} {
  set source [open $::env(ARGYLE_FUNC_SDC)]
  set text   [read $source]
  close $source
  set undriven $::env(RESULTS_DIR)/7_views_func_undriven_$corner.sdc
  set copy [open $undriven w]
  puts $copy [regsub -all -line {^set_driving_cell .*$} $text {}]
  close $copy

  set ::clock_tree_built 1
  read_sdc $undriven
  write_timing_model -library_name argyle_ser_$corner -cell_name argyle_ser \
    $views/argyle_ser_$corner.lib
}
