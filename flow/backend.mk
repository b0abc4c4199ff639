# ----------------------------------------------------------------------
# backend.mk
# Flow settings from the clock tree to GDS
# ----------------------------------------------------------------------

# The stages from the clock tree on read this file, which adds their
# settings to config.mk. Synthesis and placement read config.mk alone, so
# a change here reruns neither.
include $(WORK_HOME)/inputs/flow/config.mk

# ----------------------------------------------------------------------
# Corners and margins
# ----------------------------------------------------------------------

# Repair sees both sign-off corners. The SRAM has a typical view only,
# which stands in at both.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ps. Sign-off extracts afresh and times each corner alone; the margins
# cover the difference seen between the flow's estimate and sign-off. On
# routed-2 the endpoints that hold repair brought to its margin lost at
# most 9.9 ps from the tree stage's estimate to sign-off, except the SRAM
# inputs behind clock wires that the SRAM buffers at their pins now avoid.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Port budgets follow the built tree, so the flow's own repair after the
# tree is replaced by cts_repair.tcl, which reads the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(INPUTS)/flow/cts_setup.tcl
export POST_CTS_TCL           = $(INPUTS)/flow/cts_repair.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL

# Branch points that fall on the SRAM island are placed there and then
# legalized into its channels, row gap and edges. Obstruction-aware, the
# builder moved every one of them to the island's east edge, and the west
# half of the tree arrived 60 ps late (routed-2).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
                                -buf_list {$(CTS_BUF_LIST)}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

export FASTROUTE_TCL          = $(INPUTS)/flow/fastroute.tcl

# Percent. Repair on global-route parasitics aims below Liberty's 320 ps,
# since routing added up to 18% to the slew of all but 5 of the 359 nets
# read at over 150 ps there (fin1). Its worst net read 307.5 ps at global
# route and 338.1 ps at sign-off.
export SLEW_MARGIN            = 15
export POST_GLOBAL_ROUTE_TCL  = $(INPUTS)/flow/grt_report.tcl

# ----------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------

# FILL_CELLS is given on make's command line (see the Makefile), because
# the platform appends its decap cells to any list set here.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------

export POST_FINAL_REPORT_TCL  = $(INPUTS)/flow/final_report.tcl
