# ----------------------------------------------------------------------
# place_checks.tcl
# Stop placement on illegal macros, supplies or constraints
# ----------------------------------------------------------------------

source $::env(ARGYLE_FLOW_DIR)/checks.tcl

# Buffers added by placement need their supply pins joined.
global_connect

check_macros
check_supplies

if {[catch {check_placement -verbose} message]} {
  error "place_checks: detailed placement is not legal: $message"
}

# The flow runs func. shift.sdc is read on top of it last, where it
# redefines every clock, delay and case value that func.sdc sets but the
# case on scan_en, which shift holds at the scan flops' SE pins instead.
check_sdc $::env(ARGYLE_FUNC_SDC)
check_constrained func
unset_case_analysis [get_ports scan_en]
check_sdc $::env(ARGYLE_SHIFT_SDC)
check_constrained shift
