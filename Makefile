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

.PHONY: all model sim synth floorplan place check-floorplan placed-db place-report \
        cts route eco views signoff FORCE
all: place

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The flow reads copies under build/flow/inputs. A copy is rewritten only
# when its content differs, so stages rerun on a change of content and
# never on a change of date alone.
RTL_FILES       := $(sort $(wildcard rtl/*.sv))
SDC_FILES       := constraints/func.sdc constraints/shift.sdc
SYNTH_FILES     := $(RTL_FILES) constraints/func.sdc flow/config.mk flow/synth.tcl \
                   flow/scan_replace.tcl
FLOORPLAN_FILES := flow/outline.tcl flow/macro_place.tcl \
                   flow/io_place.tcl flow/channel_blockages.tcl flow/pdn.tcl flow/checks.tcl \
                   flow/floorplan_checks.tcl
PLACE_FILES     := $(SDC_FILES) flow/checks.tcl flow/place_checks.tcl

copies = $(addprefix $(INPUTS)/,$(1))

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

sim:
	signoff run signoff/argyle_ser.toml --only design,bench --out $(BUILD)/sim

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

$(FLOW_BUILD)/floorplan.done: $(FLOW_BUILD)/synth.v $(call copies,$(FLOORPLAN_FILES))
	RESULTS_DIR=$(abspath $(RESULTS)) WORK_HOME=$(abspath $(FLOW_BUILD)) \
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
	  OUTLINE=$(FLOW_BUILD)/outline.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Timing with sign-off derates, Vt mix and a global route at placement,
# and a picture of the placed layout; nothing is written back to the flow.
place-report: $(FLOW_BUILD)/placed.odb $(INPUTS)/flow/place_report.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath $(INPUTS))/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report
	PICTURE_ODB=$(FLOW_BUILD)/placed.odb PICTURE_BOXES=$(FLOW_BUILD)/placed_boxes.txt \
	  openroad -exit -no_init flow/layout_picture.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_BUILD)/placed_boxes.txt $(FLOW_BUILD)/placed.png

# ----------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------

cts route eco views signoff:
	@echo "make $@: not yet built"
	@exit 1
