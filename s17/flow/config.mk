# ----------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts settings of the 17 GBd speed grade
# ----------------------------------------------------------------------

# The flow reads every file below from the build folder's copy of the
# repository (WORK_HOME/inputs), which make refreshes only when a file's
# content changes.
INPUTS := $(WORK_HOME)/inputs

export DESIGN_NAME     = argyle_ser
export DESIGN_NICKNAME = argyle_ser
export PLATFORM        = asap7
export NUM_CORES      ?= 8

# The flow unsets SDC_FILE after synthesis, so the checks of later
# stages find the hooks and both modes' constraints under these names.
export ARGYLE_FLOW_DIR  = $(INPUTS)/flow
export ARGYLE_FUNC_SDC  = $(INPUTS)/constraints/func.sdc
export ARGYLE_SHIFT_SDC = $(INPUTS)/constraints/shift.sdc

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = $(INPUTS)/rtl/argyle_pkg.sv \
                                $(filter-out %/argyle_pkg.sv,$(sort $(wildcard $(INPUTS)/rtl/*.sv)))
export SDC_FILE               = $(INPUTS)/constraints/func.sdc
export SYNTH_SCRIPT           = $(INPUTS)/flow/synth.tcl

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow corner. The first Vt named gives the flops and clock buffers; ABC
# maps logic to all three. Without the stock adder map and with ABC's own
# mapping only, adders are built for speed. DONT_USE_CELLS is set by the
# Makefile on the command line, because the platform overwrites it.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# DIE_AREA and CORE_AREA, fixed at RTL freeze
include $(INPUTS)/flow/outline.mk

export MACRO_PLACEMENT_TCL    = $(INPUTS)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL   = $(INPUTS)/flow/io_place.tcl
export POST_TAPCELL_TCL       = $(INPUTS)/flow/channel_blockages.tcl
export PDN_TCL                = $(INPUTS)/flow/pdn.tcl
export POST_PDN_TCL           = $(INPUTS)/flow/floorplan_checks.tcl

# Rows stop 0.54 um (two sites) short of each macro
export MACRO_ROWS_HALO_X      = 0.54
export MACRO_ROWS_HALO_Y      = 0.54

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export POST_RESIZE_TCL        = $(INPUTS)/flow/split_wide_nets.tcl
export POST_DETAIL_PLACE_TCL  = $(INPUTS)/flow/place_checks.tcl

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
