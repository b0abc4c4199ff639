# ----------------------------------------------------------------------
# floorplan_checks.tcl
# Stop the floorplan on illegal macros, supplies or constraints
# ----------------------------------------------------------------------

source $::env(ARGYLE_FLOW_DIR)/checks.tcl

check_macros
check_supplies
check_sdc $::env(ARGYLE_FUNC_SDC)
check_constrained func
