# ----------------------------------------------------------------------
# shift_hold.tcl
# Hold repair of the scan paths in shift mode
# ----------------------------------------------------------------------

# Run through the flow's 'run' target after the clock tree stage. The
# SDFH flop's SI hold check has no condition, so the functional repair
# already times the scan links with scan_en = 0; here shift.sdc times them
# with the shift clocks at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ARGYLE_FLOW_DIR)/clock_report.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
read_sdc $::env(ARGYLE_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
timing_summary

write_db $::env(RESULTS_DIR)/4_cts.odb
