# ----------------------------------------------------------------------
# eco1.mk
# ECO 1 (REPLAY_TIMEOUTS) on the routed 1.0 database
# ----------------------------------------------------------------------

# Included by the Makefile. The patches apply to a copy of the sources
# under build/eco1/src, never to the checkout, and every stage reads the
# 1.0 database that the stages above build from committed files.
ECO1         := $(BUILD)/eco1
ECO1_SOURCES := $(ECO1)/src
ECO1_FLOW    := $(ECO1)/flow
ECO1_INPUTS  := $(ECO1_FLOW)/inputs
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/argyle_ser/base
ECO1_REPORTS := $(ECO1_FLOW)/reports/asap7/argyle_ser/base
ECO1_PATCHES := eco/rtl.patch eco/tb.patch eco/interface.patch

ECO1_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(abspath $(ECO1_INPUTS))/flow/config.mk \
             WORK_HOME=$(abspath $(ECO1_FLOW)) \
             NUM_CORES=$(NUM_CORES) \
             DONT_USE_CELLS="$(DONT_USE_CELLS)"

ECO1_BACKEND := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(abspath $(ECO1_INPUTS))/flow/backend.mk \
                WORK_HOME=$(abspath $(ECO1_FLOW)) \
                NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS="$(DONT_USE_CELLS)" \
                FILL_CELLS="$(FILL_CELLS)"

.PHONY: eco1-sources eco1-synth eco1-plan eco1 eco1-except eco1-final eco1-views eco1-check-views \
        eco1-path-class-report eco1-signoff eco1-own-checks

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

ECO1_RTL := $(patsubst rtl/%,$(ECO1_INPUTS)/rtl/%,$(RTL_FILES))

eco1-sources: $(ECO1_SOURCES)/design.json

$(ECO1_SOURCES)/design.json: $(RTL_FILES) $(wildcard tb/*.sv) design.json doc/interface.rst \
                             $(ECO1_PATCHES) eco/apply.sh
	eco/apply.sh $(ECO1_SOURCES) $(ECO1_PATCHES)

# A static pattern, so that the copy of the checkout's rtl/ below never
# stands in for a patched file
$(ECO1_RTL): $(ECO1_INPUTS)/rtl/%.sv: $(ECO1_SOURCES)/design.json
	@mkdir -p $(@D)
	@cmp -s $(ECO1_SOURCES)/rtl/$*.sv $@ || cp $(ECO1_SOURCES)/rtl/$*.sv $@

$(ECO1_INPUTS)/%: % FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

eco1_copies = $(addprefix $(ECO1_INPUTS)/,$(1))

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The 1.0 synthesis script and settings, on the patched copy. The netlist
# is files.synth of the ECO's sign-off; it has no scan flops.
eco1-synth: $(ECO1)/synth.v

$(ECO1)/synth.done: $(ECO1_RTL) $(call eco1_copies,constraints/func.sdc flow/config.mk flow/outline.mk flow/synth.tcl)
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) synth
	cmp -s $(ECO1_RESULTS)/1_2_yosys.v $(ECO1)/synth.v || cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1)/synth.v
	touch $@

$(ECO1)/synth.v: $(ECO1)/synth.done ;

# ----------------------------------------------------------------------
# Cone copy plan
# ----------------------------------------------------------------------

ECO1_LIBERTY := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_*.lib*)) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

eco1-plan: $(ECO1)/plan.tcl

$(ECO1)/plan.done: $(FLOW_BUILD)/synth.v $(ECO1)/synth.v $(FLOW_BUILD)/final.odb \
                   $(call eco1_copies,eco/cone_copy.py eco/database_cells.tcl)
	@mkdir -p $(ECO1)/plan
	ODB=$(FLOW_BUILD)/final.odb CELLS=$(ECO1)/plan/cells.txt \
	  openroad -exit -no_init -threads 1 $(ECO1_INPUTS)/eco/database_cells.tcl
	python3 $(ECO1_INPUTS)/eco/cone_copy.py $(FLOW_BUILD)/synth.v $(ECO1)/synth.v $(ECO1)/plan/cells.txt \
	  $(ECO1)/plan/plan.tcl $(ECO1)/plan/report.txt $(ECO1_LIBERTY)
	cmp -s $(ECO1)/plan/plan.tcl $(ECO1)/plan.tcl || cp $(ECO1)/plan/plan.tcl $(ECO1)/plan.tcl
	touch $@

$(ECO1)/plan.tcl: $(ECO1)/plan.done ;

# ----------------------------------------------------------------------
# ECO stage on the routed database
# ----------------------------------------------------------------------

# The edit copies the cones and stitches the new flops, the router routes
# only the nets without wires, and rounds of extraction and repair follow
# as in the 1.0 stage. A miss left after the last round fails the stage.
eco1: $(ECO1)/eco.odb

ECO1_ROUNDS := 1 2 3
ECO1_CHECKS := 1 2 3 4 5 6 7 8 9 10
ECO1_FILES  := flow/backend.mk flow/config.mk flow/outline.mk flow/extract.tcl flow/clock_report.tcl \
               constraints/func.sdc constraints/shift.sdc \
               eco/functional_eco.tcl eco/route.tcl eco/check_route.tcl eco/incremental_route.tcl \
               eco/repair_round.tcl

# Written by the 1.0 route and tree stages beside their databases
$(FLOW_BUILD)/routed.sdc: $(FLOW_BUILD)/route.done ;
$(FLOW_BUILD)/scan_chains_cts.txt: $(FLOW_BUILD)/cts.done ;

# After each route, the router's check runs on the written database in a
# session of its own, and the nets of its markers against other wires are
# routed again, until a check finds none. The shell variable input names
# the route's database, and then the result.
define eco1_check_route
for check in $(ECO1_CHECKS); do \
  stem=$(1)_check_$$check; \
  $(ECO1_BACKEND) run RUN_SCRIPT=$(abspath $(ECO1_INPUTS))/eco/check_route.tcl RUN_LOG_NAME_STEM=$$stem \
    ARGYLE_CHECK_ODB=$$input \
    ARGYLE_START_ODB=$(abspath $(FLOW_BUILD))/final.odb \
    ARGYLE_CHECK_REPORT=$(abspath $(ECO1_REPORTS))/$$stem.rpt \
    ARGYLE_CHECK_RETRY=$(abspath $(ECO1_REPORTS))/$${stem}_nets.txt \
    ARGYLE_CHECK_PREVIOUS=$(abspath $(ECO1_REPORTS))/$(1)_check_$$((check - 1))_nets.txt \
    ARGYLE_START_CELLS=$(abspath $(ECO1))/plan/cells.txt || exit 1; \
  [ -s $(ECO1_REPORTS)/$${stem}_nets.txt ] || break; \
  [ $$check = $(lastword $(ECO1_CHECKS)) ] && { echo "eco1: markers against held wires after $$check checks"; exit 1; }; \
  stem=$(1)_pass_$$check; \
  $(ECO1_BACKEND) run RUN_SCRIPT=$(abspath $(ECO1_INPUTS))/eco/route.tcl RUN_LOG_NAME_STEM=$$stem \
    ARGYLE_ROUTE_INPUT_ODB=$$input \
    ARGYLE_ROUTE_RETRY=$(abspath $(ECO1_REPORTS))/$(1)_check_$${check}_nets.txt \
    ARGYLE_ROUTE_DRC=$(abspath $(ECO1_REPORTS))/$${stem}_drc.rpt \
    ARGYLE_ROUTE_NETS=$(abspath $(ECO1_REPORTS))/$${stem}_nets.txt \
    ARGYLE_ROUTE_OUTPUT_ODB=$(abspath $(ECO1_RESULTS))/$$stem.odb || exit 1; \
  input=$(abspath $(ECO1_RESULTS))/$$stem.odb; \
done
endef

$(ECO1)/eco.done: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/routed.sdc $(FLOW_BUILD)/scan_chains_cts.txt \
                  $(ECO1)/plan.tcl $(call eco1_copies,$(ECO1_FILES))
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	@start=$$(date +%s); \
	$(ECO1_BACKEND) run RUN_SCRIPT=$(abspath $(ECO1_INPUTS))/eco/functional_eco.tcl RUN_LOG_NAME_STEM=8_1_edit \
	  ARGYLE_ECO_START_ODB=$(abspath $(FLOW_BUILD))/final.odb \
	  ARGYLE_ECO_SDC=$(abspath $(FLOW_BUILD))/routed.sdc \
	  ARGYLE_ECO_PLAN=$(abspath $(ECO1))/plan.tcl \
	  ARGYLE_ECO_CHAINS_IN=$(abspath $(FLOW_BUILD))/scan_chains_cts.txt \
	  ARGYLE_ECO_CHAINS_OUT=$(abspath $(ECO1))/scan_chains.txt \
	  ARGYLE_ECO_FIGURES=$(abspath $(ECO1_REPORTS))/8_1_edit_figures.txt \
	  ARGYLE_ECO_EDITED_ODB=$(abspath $(ECO1_RESULTS))/8_1_edit.odb || exit 1; \
	$(ECO1_BACKEND) run RUN_SCRIPT=$(abspath $(ECO1_INPUTS))/eco/route.tcl RUN_LOG_NAME_STEM=8_2_route \
	  ARGYLE_ROUTE_INPUT_ODB=$(abspath $(ECO1_RESULTS))/8_1_edit.odb \
	  ARGYLE_ROUTE_DRC=$(abspath $(ECO1_REPORTS))/8_2_route_drc.rpt \
	  ARGYLE_ROUTE_NETS=$(abspath $(ECO1_REPORTS))/8_2_route_nets.txt \
	  ARGYLE_ROUTE_OUTPUT_ODB=$(abspath $(ECO1_RESULTS))/8_2_route.odb || exit 1; \
	input=$(abspath $(ECO1_RESULTS))/8_2_route.odb; \
	$(call eco1_check_route,8_2); \
	for round in $(ECO1_ROUNDS); do \
	  edit=$$([ $$round = $(lastword $(ECO1_ROUNDS)) ] && echo 0 || echo 1); \
	  $(ECO1_BACKEND) run RUN_SCRIPT=$(abspath $(ECO1_INPUTS))/flow/extract.tcl RUN_LOG_NAME_STEM=8_3_extract_$$round \
	    ARGYLE_EXTRACT_ODB=$$input \
	    ARGYLE_EXTRACT_SPEF=$(abspath $(ECO1_RESULTS))/8_3_round$$round.spef || exit 1; \
	  rm -f $(ECO1_RESULTS)/8_3_round$$round.status; \
	  $(ECO1_BACKEND) run RUN_SCRIPT=$(abspath $(ECO1_INPUTS))/eco/repair_round.tcl RUN_LOG_NAME_STEM=8_3_repair_$$round \
	    ARGYLE_ECO_ROUND=$$round ARGYLE_ECO_EDIT=$$edit \
	    ARGYLE_ECO_INPUT_ODB=$$input \
	    ARGYLE_ECO_SPEF=$(abspath $(ECO1_RESULTS))/8_3_round$$round.spef \
	    ARGYLE_ROUTED_SDC=$(abspath $(FLOW_BUILD))/routed.sdc \
	    ARGYLE_ECO_ODB=$(abspath $(ECO1_RESULTS))/8_3_round$$round.odb \
	    ARGYLE_ECO_DRC=$(abspath $(ECO1_REPORTS))/8_3_repair_drc_$$round.rpt \
	    ARGYLE_START_CELLS=$(abspath $(ECO1))/plan/cells.txt \
	    ARGYLE_ECO_STATUS=$(abspath $(ECO1_RESULTS))/8_3_round$$round.status || exit 1; \
	  status=$$(cat $(ECO1_RESULTS)/8_3_round$$round.status 2>/dev/null); \
	  echo "eco1 round $$round: $$status"; \
	  [ "$$status" = clean ] && break; \
	  [ "$$status" = edited ] || { echo "eco1 round $$round wrote no status"; exit 1; }; \
	  input=$(abspath $(ECO1_RESULTS))/8_3_round$$round.odb; \
	  $(call eco1_check_route,8_3_round$${round}); \
	done; \
	echo "eco1 stage: $$(( $$(date +%s) - start )) s" | tee $(ECO1_REPORTS)/8_stage_time.txt; \
	cmp -s $$input $(ECO1)/eco.odb || cp $$input $(ECO1)/eco.odb
	touch $@

$(ECO1)/eco.odb: $(ECO1)/eco.done ;

# Writes the cells that the cone copy removed into the frozen exceptions
# of the ECO's sign-off configuration, which is committed with them
eco1-except: $(ECO1)/eco.odb
	python3 eco/frozen_except.py $(ECO1_REPORTS)/8_1_edit_figures.txt signoff/argyle_ser_eco1.toml

# ----------------------------------------------------------------------
# Final report, GDS and picture of the ECO
# ----------------------------------------------------------------------

eco1-final: $(ECO1)/final.odb

$(ECO1)/final.done: $(ECO1)/eco.odb $(call eco1_copies,$(FINAL_FILES))
	$(ECO1_BACKEND) clean_finish
	cp $(ECO1)/eco.odb $(ECO1_RESULTS)/5_route.odb
	cp $(FLOW_BUILD)/routed.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_BACKEND) do-finish
	$(ECO1_BACKEND) do-gds
	cmp -s $(ECO1_RESULTS)/6_final.odb $(ECO1)/final.odb || cp $(ECO1_RESULTS)/6_final.odb $(ECO1)/final.odb
	cmp -s $(ECO1_RESULTS)/6_final.gds $(ECO1)/final.gds || cp $(ECO1_RESULTS)/6_final.gds $(ECO1)/final.gds
	PICTURE_ODB=$(ECO1)/final.odb PICTURE_BOXES=$(ECO1)/final_boxes.txt \
	  openroad -exit -no_init flow/layout_picture.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(ECO1)/final_boxes.txt $(ECO1)/final.png
	touch $@

$(ECO1)/final.odb: $(ECO1)/final.done ;

# Worst path of each class on the ECO's final database
eco1-path-class-report: $(ECO1)/final.odb
	$(MAKE) --no-print-directory path-class-report OWN_REPORTS=$(BUILD)/reports/eco1 \
	  PATH_CLASS_ODB=$(ECO1)/final.odb PATH_CLASS_SPEF=$(ECO1_RESULTS)/6_final.spef

# ----------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------

# The 1.0 view sessions on the ECO's final database, into a folder of
# their own, checked against the ECO's sign-off report
eco1-views: $(ECO1)/final.odb
	$(MAKE) --no-print-directory views VIEWS=$(ECO1)/views VIEWS_ODB=$(ECO1)/final.odb VIEWS_GDS=$(ECO1)/final.gds

eco1-check-views:
	$(MAKE) --no-print-directory check-views CHECKED_VIEWS=$(ECO1)/views VIEWS_ODB=$(ECO1)/final.odb \
	  SIGNOFF_REPORT=$(BUILD)/signoff/argyle_ser_eco1/report.json VIEWS_REPORTS=$(BUILD)/reports/eco1/views

# ----------------------------------------------------------------------
# Sign-off of the ECO and its own scripts
# ----------------------------------------------------------------------

eco1-signoff: $(ECO1)/final.odb
	@status=0; \
	signoff run signoff/argyle_ser_eco1.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/argyle_ser_eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status

# The 1.0 scripts on the ECO's sources, final database, netlist and
# chains. The cell mix stays on the 1.0 placed database, where its
# utilization is defined; the ECO places no other cell.
eco1-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_REPORTS=$(BUILD)/reports/eco1 \
	  XSTATE_DESIGN=$(ECO1_SOURCES)/design.json XSTATE_NETLIST=$(ECO1)/synth.v \
	  GRAY_BUS_ODB=$(ECO1)/final.odb GRAY_BUS_SPEF=$(ECO1_RESULTS)/6_final.spef \
	  CLOCK_TREE_ODB=$(ECO1)/final.odb CLOCK_TREE_SPEF=$(ECO1_RESULTS)/6_final.spef \
	  NAK_DESIGN=$(ECO1_SOURCES)/design.json NAK_NETLIST=$(ECO1_RESULTS)/6_final.v \
	  SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_CHAINS=$(ECO1)/scan_chains.txt
