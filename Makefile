# ----------------------------------------------------------------------
# Makefile
# Builds, checks and signs off argyle_ser
# ----------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
PYTHON_EXE ?= python3

BUILD      := build
FLOW_BUILD := $(BUILD)/flow
INPUTS     := $(FLOW_BUILD)/inputs
RESULTS    := $(FLOW_BUILD)/results/asap7/argyle_ser/base

# The platform sets DONT_USE_CELLS itself, so it is given on the command
# line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
        DESIGN_CONFIG=$(abspath $(INPUTS))/flow/config.mk \
        WORK_HOME=$(abspath $(FLOW_BUILD)) \
        NUM_CORES=$(NUM_CORES) \
        DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: all model sim synth outline floorplan place check-floorplan placed-db place-report \
        floorplan-picture \
        scan check-scan cts grt route eco final gds views signoff FORCE
all: place

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The flow reads copies under build/flow/inputs. A copy is rewritten only
# when its content differs, so stages rerun on a change of content and
# never on a change of date alone.
RTL_FILES       := $(sort $(wildcard rtl/*.sv))
SDC_FILES       := constraints/func.sdc constraints/shift.sdc
SYNTH_FILES     := $(RTL_FILES) constraints/func.sdc flow/config.mk flow/outline.mk flow/synth.tcl \
                   flow/scan_replace.tcl
FLOORPLAN_FILES := flow/outline.tcl flow/outline.mk flow/macro_place.tcl \
                   flow/io_place.tcl flow/channel_blockages.tcl flow/pdn.tcl flow/checks.tcl \
                   flow/floorplan_checks.tcl
PLACE_FILES     := $(SDC_FILES) flow/checks.tcl flow/place_checks.tcl flow/split_wide_nets.tcl
SCAN_FILES      := constraints/func.sdc flow/config.mk flow/scan_stitch.tcl
CTS_FILES       := $(SDC_FILES) flow/config.mk flow/backend.mk flow/cts_setup.tcl \
                   flow/cts_repair.tcl flow/clock_report.tcl flow/scan_reorder.tcl \
                   flow/shift_hold.tcl
GRT_FILES       := flow/backend.mk flow/fastroute.tcl flow/grt_report.tcl flow/clock_report.tcl
ROUTE_FILES     := flow/backend.mk
ECO_FILES       := flow/backend.mk flow/extract.tcl flow/eco.tcl flow/clock_report.tcl
FINAL_FILES     := flow/backend.mk flow/final_report.tcl flow/clock_report.tcl \
                   flow/layout_picture.tcl flow/layout_picture.py flow/route_picture.py
VIEW_FILES      := $(SDC_FILES) flow/backend.mk flow/views.tcl

copies = $(addprefix $(INPUTS)/,$(1))

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# The frozen RTL and bench are locked, so each release applies its
# changes to a copy under $(BUILD)/src: ECO 1's REPLAY_TIMEOUTS (release
# 1.1), the input-register resets and the replay timer of release 1.2
# with their bench cases, then the elastic-buffer reset handshake of
# release 1.3 with its bench case.
SOURCES      := $(BUILD)/src
BASE_PATCHES := eco/rtl.patch eco/tb.patch patches/rtl.patch patches/tb.patch \
                patches/buffer_reset.patch patches/buffer_reset_tb.patch

.PHONY: sources
sources: $(SOURCES)/design.json

# apply.sh keeps the dates of files whose content is unchanged, so the
# stamp is touched here. Without it every target that reads the sources
# wrote them again, and two such targets started together collided.
ifeq ($(GRADE),)
$(SOURCES)/design.json: $(RTL_FILES) $(wildcard tb/*.sv) design.json doc/interface.rst \
                        $(BASE_PATCHES) eco/apply.sh
	eco/apply.sh $(SOURCES) $(BASE_PATCHES)
	touch $@
endif

$(SOURCES)/rtl/%.sv: $(SOURCES)/design.json ;

# A static pattern, so that a missing patched file stops the build
# instead of letting the checkout's frozen copy stand in
$(patsubst rtl/%,$(INPUTS)/rtl/%,$(RTL_FILES)): $(INPUTS)/rtl/%.sv: $(SOURCES)/rtl/%.sv FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# A speed grade builds in its own folder (BUILD) from the patched sources
# there and from its own copy of each file that its folder holds under the
# checkout's path. Static patterns, so that a missing grade file stops
# the build instead of letting the base grade's copy stand in.
ifneq ($(GRADE),)
GRADE_FILES := $(patsubst $(GRADE)/%,%,$(shell find $(GRADE)/flow $(GRADE)/constraints $(GRADE)/eco -type f))

$(addprefix $(INPUTS)/,$(GRADE_FILES)): $(INPUTS)/%: $(GRADE)/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
endif

$(INPUTS)/%: % FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# A source file that was removed leaves no copy behind, and the list of
# sources is itself an input.
$(INPUTS)/rtl.list: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@for copy in $(INPUTS)/rtl/*.sv; do \
	  [ -e "$$copy" ] && [ ! -e "rtl/$${copy##*/}" ] && rm "$$copy"; true; \
	done

# ----------------------------------------------------------------------
# Model and simulation
# ----------------------------------------------------------------------

model:
	model/run.sh

sim: $(SOURCES)/design.json
	signoff run signoff/argyle_ser.toml --only design,bench --out $(BUILD)/sim

# ----------------------------------------------------------------------
# Bench seed sweep
# ----------------------------------------------------------------------

# Every bench run at each seed of a range, outside CI, on at most two
# jobs; the committed runs use seed 1. Fails if any run fails.
SEEDS      ?= 2-21
SWEEP_JOBS ?= 2

.PHONY: seed-sweep
seed-sweep: $(SOURCES)/design.json
	DESIGN_JSON=$(SOURCES)/design.json tests/seed_sweep.sh $(subst -, ,$(SEEDS)) $(SWEEP_JOBS)

# ----------------------------------------------------------------------
# Synthesis, then scan flops
# ----------------------------------------------------------------------

# synth.v is the netlist from Yosys; synth.odb holds it with scan flops.
synth: $(FLOW_BUILD)/synth.v

$(FLOW_BUILD)/synth.done: $(call copies,$(SYNTH_FILES)) $(INPUTS)/rtl.list
	$(ORFS) clean_synth
	$(ORFS) synth
	RESULTS_DIR=$(abspath $(RESULTS)) \
	  openroad -exit -no_init -threads $(NUM_CORES) $(INPUTS)/flow/scan_replace.tcl
	cp $(RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb
	cmp -s $(RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v \
	  || cp $(RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	touch $@

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.done ;

# ----------------------------------------------------------------------
# Floorplan: outline, SRAM island, pins, taps, power grid
# ----------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/floorplan.odb

# The outline is fixed at RTL freeze (flow/outline.mk). The floorplan
# stage reports the current netlist's planned utilization against it;
# 'make outline' writes a new one from the current netlist.
OUTLINE_AREAS = $(shell sed -n 's/^export \(CORE_AREA\|DIE_AREA\) *= *\(.*\)/\1="\2"/p' flow/outline.mk)

outline: $(FLOW_BUILD)/synth.v
	RESULTS_DIR=$(abspath $(RESULTS)) OUTLINE_OUT=flow/outline.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/outline.tcl

$(FLOW_BUILD)/floorplan.done: $(FLOW_BUILD)/synth.v $(call copies,$(FLOORPLAN_FILES))
	RESULTS_DIR=$(abspath $(RESULTS)) $(OUTLINE_AREAS) \
	  openroad -exit -no_init -threads $(NUM_CORES) $(INPUTS)/flow/outline.tcl
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	cmp -s $(RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb \
	  || cp $(RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb
	touch $@

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.done ;

# ----------------------------------------------------------------------
# Placement through detailed placement
# ----------------------------------------------------------------------

place: $(FLOW_BUILD)/placed.odb

$(FLOW_BUILD)/place.done: $(FLOW_BUILD)/floorplan.odb $(call copies,$(PLACE_FILES))
	$(ORFS) clean_place
	$(ORFS) place
	cmp -s $(RESULTS)/3_place.odb $(FLOW_BUILD)/placed.odb \
	  || cp $(RESULTS)/3_place.odb $(FLOW_BUILD)/placed.odb
	touch $@

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/place.done ;

placed-db:
	@echo $(FLOW_BUILD)/placed.odb

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

check-floorplan: $(FLOW_BUILD)/placed.odb
	PLACED_ODB=$(FLOW_BUILD)/placed.odb FLOW_CONFIG=flow/config.mk \
	  OUTLINE=flow/outline.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Timing with sign-off derates, Vt mix and a global route at placement,
# and a picture of the placed layout; nothing is written back to the flow.
place-report: $(FLOW_BUILD)/placed.odb $(INPUTS)/flow/place_report.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath $(INPUTS))/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report
	PICTURE_ODB=$(FLOW_BUILD)/placed.odb PICTURE_BOXES=$(FLOW_BUILD)/placed_boxes.txt \
	  openroad -exit -no_init flow/layout_picture.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_BUILD)/placed_boxes.txt $(FLOW_BUILD)/placed.png

# ----------------------------------------------------------------------
# Floorplan picture
# ----------------------------------------------------------------------

# Regions, SRAM island, pin edges and cells by unit of a placed database
FLOORPLAN_PICTURE_ODB ?= $(FLOW_BUILD)/placed.odb

floorplan-picture: $(FLOORPLAN_PICTURE_ODB) flow/floorplan_picture.tcl flow/floorplan_picture.py
	@mkdir -p $(FLOW_BUILD)
	FLOORPLAN_PICTURE_ODB=$(FLOORPLAN_PICTURE_ODB) \
	  FLOORPLAN_PICTURE_BOXES=$(FLOW_BUILD)/floorplan_boxes.txt \
	  openroad -exit -no_init -threads 1 flow/floorplan_picture.tcl
	$(PYTHON_EXE) flow/floorplan_picture.py $(FLOW_BUILD)/floorplan_boxes.txt $(FLOW_BUILD)/floorplan.png

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The flow's clock tree step reads 3_place.odb, so the stitched database
# is copied there before that step runs.
scan: $(FLOW_BUILD)/scanned.odb

$(FLOW_BUILD)/scan.done: $(FLOW_BUILD)/placed.odb $(call copies,$(SCAN_FILES))
	$(ORFS) run RUN_SCRIPT=$(abspath $(INPUTS))/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_6_scan \
	  ARGYLE_PLACED_ODB=$(abspath $(FLOW_BUILD))/placed.odb \
	  ARGYLE_SCANNED_ODB=$(abspath $(RESULTS))/3_6_scan.odb \
	  ARGYLE_SCAN_CHAINS=$(abspath $(FLOW_BUILD))/scan_chains.txt
	cmp -s $(RESULTS)/3_6_scan.odb $(FLOW_BUILD)/scanned.odb \
	  || cp $(RESULTS)/3_6_scan.odb $(FLOW_BUILD)/scanned.odb
	touch $@

$(FLOW_BUILD)/scanned.odb: $(FLOW_BUILD)/scan.done ;

check-scan: $(FLOW_BUILD)/scanned.odb
	PLACED_ODB=$(FLOW_BUILD)/scanned.odb FLOW_CONFIG=flow/config.mk \
	  OUTLINE=flow/outline.mk SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------
# Clock tree, repair after the tree, shift-mode hold
# ----------------------------------------------------------------------

# Stages from the clock tree on read backend.mk, which adds their
# settings to config.mk. Each stage starts from the database that make
# saved for the stage before, copied to the name that the flow reads.
# The platform appends its decap cells to FILL_CELLS, so the filler list
# (one pair for each Vt in use) is given on the command line too. Decap
# cells placed after routing can break spacing to the wires beside them.
FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R \
              FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

BACKEND := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(abspath $(INPUTS))/flow/backend.mk \
           WORK_HOME=$(abspath $(FLOW_BUILD)) \
           NUM_CORES=$(NUM_CORES) \
           DONT_USE_CELLS="$(DONT_USE_CELLS)" \
           FILL_CELLS="$(FILL_CELLS)"

cts: $(FLOW_BUILD)/cts.odb

$(FLOW_BUILD)/cts.done: $(FLOW_BUILD)/scanned.odb $(call copies,$(CTS_FILES))
	$(BACKEND) clean_cts
	cp $(FLOW_BUILD)/scanned.odb $(RESULTS)/3_place.odb
	$(BACKEND) do-cts ARGYLE_SCAN_CHAINS=$(abspath $(FLOW_BUILD))/scan_chains_cts.txt
	$(BACKEND) run RUN_SCRIPT=$(abspath $(INPUTS))/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	cmp -s $(RESULTS)/4_cts.odb $(FLOW_BUILD)/cts.odb \
	  || cp $(RESULTS)/4_cts.odb $(FLOW_BUILD)/cts.odb
	cp $(RESULTS)/4_cts.sdc $(FLOW_BUILD)/cts.sdc
	touch $@

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.done ;

# ----------------------------------------------------------------------
# Global route, detailed route with antenna repair, fill
# ----------------------------------------------------------------------

grt: $(FLOW_BUILD)/grt.odb

$(FLOW_BUILD)/grt.done: $(FLOW_BUILD)/cts.odb $(call copies,$(GRT_FILES))
	$(BACKEND) clean_route
	cp $(FLOW_BUILD)/cts.odb $(RESULTS)/4_cts.odb
	cp $(FLOW_BUILD)/cts.sdc $(RESULTS)/4_cts.sdc
	$(BACKEND) do-5_1_grt
	cmp -s $(RESULTS)/5_1_grt.odb $(FLOW_BUILD)/grt.odb \
	  || cp $(RESULTS)/5_1_grt.odb $(FLOW_BUILD)/grt.odb
	cp $(RESULTS)/5_1_grt.sdc $(FLOW_BUILD)/grt.sdc
	touch $@

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.done ;

route: $(FLOW_BUILD)/routed.odb

$(FLOW_BUILD)/route.done: $(FLOW_BUILD)/grt.odb $(call copies,$(ROUTE_FILES))
	cp $(FLOW_BUILD)/grt.odb $(RESULTS)/5_1_grt.odb
	cp $(FLOW_BUILD)/grt.sdc $(RESULTS)/5_1_grt.sdc
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cmp -s $(RESULTS)/5_route.odb $(FLOW_BUILD)/routed.odb \
	  || cp $(RESULTS)/5_route.odb $(FLOW_BUILD)/routed.odb
	cp $(RESULTS)/5_route.sdc $(FLOW_BUILD)/routed.sdc
	touch $@

$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/route.done ;

# ----------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------

# Rounds of extraction and repair on the routed database. Each round
# extracts in a session of its own, since extraction drops the router's
# patches from the database, and times both corners on the result. A
# round with no miss passes its database on unedited; two rounds may
# edit, and a miss left in the third fails the stage.
eco: $(FLOW_BUILD)/eco.odb

ECO_ROUNDS := 1 2 3

# A speed grade brings its own ECO stage (s17/grade.mk).
ifeq ($(GRADE),)
$(FLOW_BUILD)/eco.done: $(FLOW_BUILD)/routed.odb $(call copies,$(ECO_FILES))
	cp $(FLOW_BUILD)/routed.odb $(RESULTS)/5_4_round0.odb
	@input=$(abspath $(RESULTS))/5_4_round0.odb; \
	for round in $(ECO_ROUNDS); do \
	  edit=$$([ $$round = $(lastword $(ECO_ROUNDS)) ] && echo 0 || echo 1); \
	  $(BACKEND) run RUN_SCRIPT=$(abspath $(INPUTS))/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_$$round \
	    ARGYLE_EXTRACT_ODB=$$input \
	    ARGYLE_EXTRACT_SPEF=$(abspath $(RESULTS))/5_4_round$$round.spef || exit 1; \
	  rm -f $(RESULTS)/5_4_round$$round.status; \
	  $(BACKEND) run RUN_SCRIPT=$(abspath $(INPUTS))/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    ARGYLE_ECO_ROUND=$$round ARGYLE_ECO_EDIT=$$edit \
	    ARGYLE_ECO_INPUT_ODB=$$input \
	    ARGYLE_ECO_SPEF=$(abspath $(RESULTS))/5_4_round$$round.spef \
	    ARGYLE_ROUTED_SDC=$(abspath $(FLOW_BUILD))/routed.sdc \
	    ARGYLE_ECO_ODB=$(abspath $(RESULTS))/5_4_round$$round.odb \
	    ARGYLE_ECO_STATUS=$(abspath $(RESULTS))/5_4_round$$round.status || exit 1; \
	  input=$(abspath $(RESULTS))/5_4_round$$round.odb; \
	  status=$$(cat $(RESULTS)/5_4_round$$round.status 2>/dev/null); \
	  echo "eco round $$round: $$status"; \
	  [ "$$status" = clean ] && break; \
	  [ "$$status" = edited ] || { echo "eco round $$round wrote no status"; exit 1; }; \
	done; \
	cmp -s $$input $(FLOW_BUILD)/eco.odb || cp $$input $(FLOW_BUILD)/eco.odb
	touch $@
endif

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.done ;

# ----------------------------------------------------------------------
# Final report, GDS and layout picture
# ----------------------------------------------------------------------

final: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/final.done: $(FLOW_BUILD)/eco.odb $(call copies,$(FINAL_FILES))
	$(BACKEND) clean_finish
	cp $(FLOW_BUILD)/eco.odb $(RESULTS)/5_route.odb
	cp $(FLOW_BUILD)/routed.sdc $(RESULTS)/5_route.sdc
	$(BACKEND) do-finish
	$(BACKEND) do-gds
	cmp -s $(RESULTS)/6_final.odb $(FLOW_BUILD)/final.odb \
	  || cp $(RESULTS)/6_final.odb $(FLOW_BUILD)/final.odb
	cmp -s $(RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds \
	  || cp $(RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds
	PICTURE_ODB=$(FLOW_BUILD)/final.odb PICTURE_BOXES=$(FLOW_BUILD)/final_boxes.txt \
	  openroad -exit -no_init flow/layout_picture.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_BUILD)/final_boxes.txt $(FLOW_BUILD)/final.png
	$(PYTHON_EXE) flow/route_picture.py $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final_route.png
	touch $@

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.done ;

gds: $(FLOW_BUILD)/final.odb

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Every view comes from a session that loads one corner alone, so that no
# view takes another corner's delays. The functional session of a corner
# extracts its SPEF, which the shift and model sessions then read. Views
# of another build can be written with, for example,
# make views VIEWS_ODB=/path/final.odb VIEWS_GDS=/path/final.gds
VIEWS        := $(FLOW_BUILD)/views
VIEWS_ODB    ?= $(FLOW_BUILD)/final.odb
VIEWS_GDS    ?= $(FLOW_BUILD)/final.gds
VIEW_CORNERS := slow fast
VIEW_THREADS := 2
VIEW_INPUTS  := $(VIEW_FILES) flow/config.mk $(wildcard flow/outline.mk) flow/view_sdc.tcl

view_session = $(BACKEND) NUM_CORES=$(VIEW_THREADS) run \
  RUN_SCRIPT=$(abspath $(INPUTS))/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$(1)_$(2) \
  CORNERS=$(2) ARGYLE_VIEW_STEP=$(1) ARGYLE_VIEW_CORNER=$(2) \
  ARGYLE_VIEWS=$(abspath $(VIEWS)) ARGYLE_FINAL_ODB=$(abspath $(VIEWS_ODB))

.PHONY: check-views
.PRECIOUS: $(foreach step,func shift model,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(step)_$(corner).done))

views: $(VIEWS)/views.done

$(VIEWS)/func_%.done: $(VIEWS_ODB) $(call copies,$(VIEW_INPUTS))
	@mkdir -p $(VIEWS)
	$(call view_session,func,$*)
	touch $@

$(VIEWS)/shift_%.done: $(VIEWS)/func_%.done
	$(call view_session,shift,$*)
	touch $@

$(VIEWS)/model_%.done: $(VIEWS)/func_%.done
	$(call view_session,model,$*)
	touch $@

# The flow's GDS is already merged with the kit's cell layouts.
$(VIEWS)/views.done: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/shift_$(corner).done \
                                                      $(VIEWS)/model_$(corner).done)
	cp $(VIEWS_GDS) $(VIEWS)/argyle_ser.gds
	touch $@

# Reads the views that make views wrote, and the database and sign-off
# report that they are judged against; builds nothing. Another set of
# views can be checked with CHECKED_VIEWS=folder.
CHECKED_VIEWS  ?= $(VIEWS)
SIGNOFF_REPORT ?= $(BUILD)/signoff/argyle_ser/report.json
VIEWS_REPORTS  ?= $(BUILD)/reports/views
MODEL_MARGIN   ?= flow/model_margin.txt

check-views:
	@test -e $(CHECKED_VIEWS)/argyle_ser.lef || { echo "FAIL  check_views  no views in $(CHECKED_VIEWS)"; exit 1; }
	VIEWS=$(CHECKED_VIEWS) VIEWS_ODB=$(VIEWS_ODB) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  REPORT_DIR=$(VIEWS_REPORTS) THREADS=$(VIEW_THREADS) PYTHON_EXE=$(PYTHON_EXE) \
	  MODEL_MARGIN=$(MODEL_MARGIN) scripts/check_views.sh

# Every register behind a clock gate must be clocked and have setup and
# hold slack under the shift SDC that the views hand over. An earlier
# database can be given, for example
# make gated-register-report GATED_ODB=build/flow/placed.odb GATED_SPEF= GATED_TREE=0
GATED_ODB    ?= $(FLOW_BUILD)/final.odb
GATED_SPEF   ?= $(RESULTS)/6_final.spef
GATED_TREE   ?= 1
GATED_SDC    ?= constraints/shift.sdc
GATED_CORNER ?= slow

.PHONY: gated-register-report
gated-register-report:
	ODB=$(GATED_ODB) SPEF=$(GATED_SPEF) CLOCK_TREE_BUILT=$(GATED_TREE) SDC=$(GATED_SDC) CORNER=$(GATED_CORNER) \
	  REPORT=$(OWN_REPORTS)/gated_registers.txt \
	  openroad -exit -no_init -threads $(OWN_THREADS) scripts/gated_register_report.tcl

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Rebuilds every stage that a change of content has made stale, from a
# clean checkout to GDS, then signs off the block and runs the project's
# own scripts. Both run to the end; either failing fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_ARGS ?=

signoff: $(FLOW_BUILD)/final.odb $(SOURCES)/design.json
	@status=0; \
	signoff run signoff/argyle_ser.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/argyle_ser || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------

# Targets that the signoff command does not measure. Each reads what the
# flow has already built and fails when that is missing; none rebuilds a
# stage. Reports go to build/reports. The defaults are the databases that
# sign-off judges; earlier ones can be given, for example
# make gray-bus-report GRAY_BUS_ODB=build/flow/placed.odb GRAY_BUS_SPEF= GRAY_BUS_TREE=0
# The cell mix is judged on the placed database, where the outline's 52%
# is defined; the tree and hold repair add about four points after it.
OWN_THREADS     := 3
OWN_REPORTS     ?= $(BUILD)/reports
XSTATE_SOURCE   ?= rtl
XSTATE_DESIGN   ?= $(SOURCES)/design.json
XSTATE_NETLIST  ?= $(FLOW_BUILD)/synth.v
GRAY_BUS_ODB    ?= $(FLOW_BUILD)/final.odb
GRAY_BUS_SPEF   ?= $(RESULTS)/6_final.spef
GRAY_BUS_TREE   ?= 1
PATH_CLASS_ODB  ?= $(FLOW_BUILD)/final.odb
PATH_CLASS_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_TREE_ODB  ?= $(FLOW_BUILD)/final.odb
CLOCK_TREE_SPEF ?= $(RESULTS)/6_final.spef
CELL_MIX_ODB    ?= $(FLOW_BUILD)/placed.odb
SCAN_NETLIST    ?= $(RESULTS)/6_final.v
SCAN_CHAINS     ?= $(FLOW_BUILD)/scan_chains_cts.txt
NAK_NETLIST     ?= $(RESULTS)/6_final.v
NAK_DESIGN      ?= $(SOURCES)/design.json
BUFFER_RESET_SOURCE ?= $(SOURCES)/rtl/buffer_reset.sv

.PHONY: xstate gray-bus-report path-class-report clock-tree-report nak-latency-report \
        cell-mix-report scan-shift-sim buffer-reset-proof own-checks

# The RTL by default; XSTATE_SOURCE=netlist simulates build/flow/synth.v
xstate: $(XSTATE_DESIGN)
	NETLIST=$(XSTATE_NETLIST) DESIGN_JSON=$(XSTATE_DESIGN) REPORT=$(OWN_REPORTS)/xstate.txt \
	  scripts/xstate_check.sh $(XSTATE_SOURCE)

gray-bus-report:
	ODB=$(GRAY_BUS_ODB) SPEF=$(GRAY_BUS_SPEF) CLOCK_TREE_BUILT=$(GRAY_BUS_TREE) REPORT=$(OWN_REPORTS)/gray_bus.txt \
	  openroad -exit -no_init -threads $(OWN_THREADS) scripts/gray_bus_report.tcl

# Worst setup and hold path of each class on record; not one of the
# own checks, since slack is judged by sign-off
path-class-report:
	ODB=$(PATH_CLASS_ODB) SPEF=$(PATH_CLASS_SPEF) REPORT=$(OWN_REPORTS)/path_classes.txt \
	  openroad -exit -no_init -threads $(OWN_THREADS) scripts/path_class_report.tcl

clock-tree-report:
	ODB=$(CLOCK_TREE_ODB) SPEF=$(CLOCK_TREE_SPEF) REPORT=$(OWN_REPORTS)/clock_tree.txt \
	  openroad -exit -no_init -threads $(OWN_THREADS) scripts/clock_tree_report.tcl

nak-latency-report: $(NAK_DESIGN)
	DESIGN_JSON=$(NAK_DESIGN) REPORT=$(OWN_REPORTS)/nak_latency.txt scripts/nak_latency_report.sh $(NAK_NETLIST)

cell-mix-report:
	ODB=$(CELL_MIX_ODB) REPORT=$(OWN_REPORTS)/cell_mix.txt \
	  openroad -exit -no_init -threads 1 scripts/cell_mix_report.tcl

scan-shift-sim:
	REPORT=$(OWN_REPORTS)/scan_shift.txt scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# The frozen rtl/buffer_reset.sv, given as BUFFER_RESET_SOURCE, must fail
buffer-reset-proof: $(SOURCES)/design.json
	REPORT=$(OWN_REPORTS)/buffer_reset_proof.txt WORK=$(BUILD)/buffer_reset_proof \
	  scripts/buffer_reset_proof.sh $(BUFFER_RESET_SOURCE)

# Runs every script, then fails if any failed
own-checks:
	@status=0; \
	for target in xstate gray-bus-report clock-tree-report nak-latency-report gated-register-report \
	              cell-mix-report scan-shift-sim buffer-reset-proof; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Speed grade 17 GBd, release 1.3
# ----------------------------------------------------------------------

include s17/grade.mk
