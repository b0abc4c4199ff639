# ----------------------------------------------------------------------
# grt_report.tcl
# Timing, clocks and area at global route
# ----------------------------------------------------------------------

source $::env(ARGYLE_FLOW_DIR)/clock_report.tcl

estimate_parasitics -global_routing
timing_summary
clock_summary {core_clk lane0_clk lane1_clk lane2_clk lane3_clk bc_clk} [port_register_pins]
report_design_area
