# ----------------------------------------------------------------------
# grade.mk
# 17 GBd speed grade, core_clk at 941 ps
# ----------------------------------------------------------------------

# Included by the Makefile. The grade builds the sources of release 1.3
# through the 1.0 stages, in a folder of its own, with its own settings
# and constraints (s17/flow, s17/constraints). Each s17-X target runs the
# 1.0 target X there.
S17          := $(BUILD)/s17
S17_SOURCES  := $(S17)/src
S17_RESULTS  := $(S17)/flow/results/asap7/argyle_ser/base
S17_PATCHES  := $(BASE_PATCHES) s17/design.patch
S17_MAKE     := $(MAKE) --no-print-directory GRADE=s17 BUILD=$(S17)

S17_STAGES   := synth floorplan place check-floorplan place-report floorplan-picture scan check-scan \
                cts grt route eco final gds views path-class-report

.PHONY: s17-sources $(addprefix s17-,$(S17_STAGES)) s17-check-views s17-signoff s17-own-checks s17-restart

# ----------------------------------------------------------------------
# Sources of release 1.3 at the grade's period
# ----------------------------------------------------------------------

s17-sources: $(S17_SOURCES)/design.json

$(S17_SOURCES)/design.json: $(RTL_FILES) $(wildcard tb/*.sv) design.json doc/interface.rst \
                            $(S17_PATCHES) eco/apply.sh
	eco/apply.sh $(S17_SOURCES) $(S17_PATCHES)
	touch $@

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(addprefix s17-,$(S17_STAGES)): s17-%: $(S17_SOURCES)/design.json
	$(S17_MAKE) $*

# The views are judged against the grade's sign-off report
s17-check-views: $(S17_SOURCES)/design.json
	$(S17_MAKE) check-views SIGNOFF_REPORT=$(S17)/signoff/argyle_ser_s17/report.json

# The grade is a drop-in for the base grade: its abstract's pins against
# those of the base grade's views (make views), or of another LEF given here
S17_PIN_REFERENCE ?= $(BUILD)/flow/views/argyle_ser.lef

.PHONY: s17-compare-pins
s17-compare-pins:
	$(PYTHON_EXE) scripts/compare_lef_pins.py $(S17_PIN_REFERENCE) $(S17)/flow/views/argyle_ser.lef

# ----------------------------------------------------------------------
# Sign-off and own scripts
# ----------------------------------------------------------------------

s17-signoff: $(S17_SOURCES)/design.json
	$(S17_MAKE) final
	@status=0; \
	signoff run signoff/argyle_ser_s17.toml $(SIGNOFF_ARGS) --out $(S17)/signoff/argyle_ser_s17 || status=1; \
	$(MAKE) --no-print-directory s17-own-checks || status=1; \
	$(MAKE) --no-print-directory s17-restart || status=1; \
	exit $$status

# The 1.0 scripts on the grade's folder. Each takes the period from the
# grade's design.json or constraints.
s17-own-checks: $(S17_SOURCES)/design.json
	$(S17_MAKE) own-checks SDC=s17/constraints/func.sdc GATED_SDC=s17/constraints/shift.sdc \
	  XSTATE_DESIGN=$(S17_SOURCES)/design.json NAK_DESIGN=$(S17_SOURCES)/design.json

# The bench's restart case sends its first NAK as the 4096-cycle quiet
# period ends only at 1.0 ns, so it also runs there, on the grade's
# sources and on its final netlist unless S17_RESTART_NETLIST names another.
S17_RESTART_NETLIST ?= $(S17_RESULTS)/6_final.v

s17-restart: $(S17_SOURCES)/design.json
	DESIGN_JSON=$(S17_SOURCES)/design.json REPORT=$(S17)/reports/restart_case.txt \
	  scripts/restart_case.sh $(S17_RESTART_NETLIST)

# ----------------------------------------------------------------------
# Where a database stands at the grade's period
# ----------------------------------------------------------------------

# Slack totals by class and the worst core_clk endpoints, each mode and
# corner in a session of its own. By default the base grade's final
# database; the grade's plan was made on that of release 1.1
# (runs/s17_run.rst, section 2).
S17_PLAN_ODB     ?= $(FLOW_BUILD)/final.odb
S17_PLAN_SPEF    ?= $(RESULTS)/6_final.spef
S17_PLAN_REPORTS ?= $(S17)/reports/plan

.PHONY: s17-plan-report
s17-plan-report:
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    ODB=$(S17_PLAN_ODB) SPEF=$(S17_PLAN_SPEF) SDC=s17/constraints/$$mode.sdc MODE=$$mode CORNER=$$corner \
	      REPORT=$(S17_PLAN_REPORTS)/$${mode}_$$corner.txt \
	      openroad -exit -no_init -threads $(OWN_THREADS) scripts/grade_plan_report.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# ECO stage of the grade
# ----------------------------------------------------------------------

# Read in the grade's own make (GRADE set). The 1.0 stage routes the
# whole die again after any edit (52.6 minutes in run fin2); the grade's
# rounds are ECO 1's, which route only the nets of new and resized cells
# and then run the router's check until it finds no marker against the
# held wires. The cells of the routed database keep their size and place
# in setup repair, slew is repaired by split loads (s17/eco/slew_round.tcl)
# and hold repair adds buffers.
ifneq ($(GRADE),)
S17_ECO_ROUNDS  := 1 2 3
S17_ECO_CHECKS  := 1 2 3 4 5 6 7 8 9 10
S17_ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/argyle_ser/base
S17_ECO_FILES   := flow/backend.mk flow/extract.tcl flow/clock_report.tcl eco/repair_round.tcl \
                   eco/slew_round.tcl eco/route.tcl eco/check_route.tcl eco/incremental_route.tcl \
                   eco/database_cells.tcl

# The shell variable input names the database of the round's route, and
# then the result of the check's passes.
define s17_check_route
for check in $(S17_ECO_CHECKS); do \
  stem=$(1)_check_$$check; \
  $(BACKEND) run RUN_SCRIPT=$(abspath $(INPUTS))/eco/check_route.tcl RUN_LOG_NAME_STEM=$$stem \
    ARGYLE_CHECK_ODB=$$input \
    ARGYLE_START_ODB=$(abspath $(FLOW_BUILD))/routed.odb \
    ARGYLE_CHECK_REPORT=$(abspath $(S17_ECO_REPORTS))/$$stem.rpt \
    ARGYLE_CHECK_RETRY=$(abspath $(S17_ECO_REPORTS))/$${stem}_nets.txt \
    ARGYLE_CHECK_PREVIOUS=$(abspath $(S17_ECO_REPORTS))/$(1)_check_$$((check - 1))_nets.txt \
    ARGYLE_START_CELLS=$(abspath $(FLOW_BUILD))/routed_cells.txt || exit 1; \
  [ -s $(S17_ECO_REPORTS)/$${stem}_nets.txt ] || break; \
  [ $$check = $(lastword $(S17_ECO_CHECKS)) ] && { echo "eco: markers against held wires after $$check checks"; exit 1; }; \
  stem=$(1)_pass_$$check; \
  $(BACKEND) run RUN_SCRIPT=$(abspath $(INPUTS))/eco/route.tcl RUN_LOG_NAME_STEM=$$stem \
    ARGYLE_ROUTE_INPUT_ODB=$$input \
    ARGYLE_ROUTE_RETRY=$(abspath $(S17_ECO_REPORTS))/$(1)_check_$${check}_nets.txt \
    ARGYLE_ROUTE_DRC=$(abspath $(S17_ECO_REPORTS))/$${stem}_drc.rpt \
    ARGYLE_ROUTE_NETS=$(abspath $(S17_ECO_REPORTS))/$${stem}_nets.txt \
    ARGYLE_ROUTE_OUTPUT_ODB=$(abspath $(RESULTS))/$$stem.odb || exit 1; \
  input=$(abspath $(RESULTS))/$$stem.odb; \
done
endef

$(FLOW_BUILD)/eco.done: $(FLOW_BUILD)/routed.odb $(call copies,$(S17_ECO_FILES))
	@mkdir -p $(S17_ECO_REPORTS)
	ODB=$(FLOW_BUILD)/routed.odb CELLS=$(FLOW_BUILD)/routed_cells.txt \
	  openroad -exit -no_init -threads 1 $(INPUTS)/eco/database_cells.tcl
	cp $(FLOW_BUILD)/routed.odb $(RESULTS)/5_4_round0.odb
	@start=$$(date +%s); \
	input=$(abspath $(RESULTS))/5_4_round0.odb; \
	for round in $(S17_ECO_ROUNDS); do \
	  edit=$$([ $$round = $(lastword $(S17_ECO_ROUNDS)) ] && echo 0 || echo 1); \
	  $(BACKEND) run RUN_SCRIPT=$(abspath $(INPUTS))/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_$$round \
	    ARGYLE_EXTRACT_ODB=$$input \
	    ARGYLE_EXTRACT_SPEF=$(abspath $(RESULTS))/5_4_round$$round.spef || exit 1; \
	  rm -f $(RESULTS)/5_4_round$$round.status; \
	  $(BACKEND) run RUN_SCRIPT=$(abspath $(INPUTS))/eco/slew_round.tcl RUN_LOG_NAME_STEM=5_4_repair_$$round \
	    ARGYLE_ECO_ROUND=$$round ARGYLE_ECO_EDIT=$$edit \
	    ARGYLE_ECO_INPUT_ODB=$$input \
	    ARGYLE_ECO_SPEF=$(abspath $(RESULTS))/5_4_round$$round.spef \
	    ARGYLE_ROUTED_SDC=$(abspath $(FLOW_BUILD))/routed.sdc \
	    ARGYLE_ECO_ODB=$(abspath $(RESULTS))/5_4_round$$round.odb \
	    ARGYLE_ECO_DRC=$(abspath $(S17_ECO_REPORTS))/5_4_repair_drc_$$round.rpt \
	    ARGYLE_START_CELLS=$(abspath $(FLOW_BUILD))/routed_cells.txt \
	    ARGYLE_ECO_STATUS=$(abspath $(RESULTS))/5_4_round$$round.status || exit 1; \
	  status=$$(cat $(RESULTS)/5_4_round$$round.status 2>/dev/null); \
	  echo "eco round $$round: $$status"; \
	  [ "$$status" = clean ] && break; \
	  [ "$$status" = edited ] || { echo "eco round $$round wrote no status"; exit 1; }; \
	  input=$(abspath $(RESULTS))/5_4_round$$round.odb; \
	  $(call s17_check_route,5_4_round$${round}); \
	done; \
	echo "eco stage: $$(( $$(date +%s) - start )) s" | tee $(S17_ECO_REPORTS)/5_4_stage_time.txt; \
	cmp -s $$input $(FLOW_BUILD)/eco.odb || cp $$input $(FLOW_BUILD)/eco.odb
	touch $@
endif
