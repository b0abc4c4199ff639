# ----------------------------------------------------------------------
# grade.mk
# 17 GBd speed grade, core_clk at 941 ps
# ----------------------------------------------------------------------

# Included by the Makefile. The grade builds the sources of release 1.1
# through the 1.0 stages, in a folder of its own, with its own settings
# and constraints (s17/flow, s17/constraints). Each s17-X target runs the
# 1.0 target X there.
S17          := $(BUILD)/s17
S17_SOURCES  := $(S17)/src
S17_RESULTS  := $(S17)/flow/results/asap7/argyle_ser/base
S17_PATCHES  := eco/rtl.patch eco/tb.patch eco/interface.patch s17/design.patch
S17_MAKE     := $(MAKE) --no-print-directory GRADE=s17 BUILD=$(S17)

S17_STAGES   := synth floorplan place check-floorplan place-report floorplan-picture scan check-scan \
                cts grt route eco final gds views check-views path-class-report

.PHONY: s17-sources $(addprefix s17-,$(S17_STAGES)) s17-signoff s17-own-checks s17-restart

# ----------------------------------------------------------------------
# Sources of release 1.1 at the grade's period
# ----------------------------------------------------------------------

s17-sources: $(S17_SOURCES)/design.json

$(S17_SOURCES)/design.json: $(RTL_FILES) $(wildcard tb/*.sv) design.json doc/interface.rst \
                            $(S17_PATCHES) eco/apply.sh
	eco/apply.sh $(S17_SOURCES) $(S17_PATCHES)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(addprefix s17-,$(S17_STAGES)): s17-%: $(S17_SOURCES)/design.json
	$(S17_MAKE) $*

# ----------------------------------------------------------------------
# Sign-off and own scripts
# ----------------------------------------------------------------------

s17-signoff: $(S17_SOURCES)/design.json
	$(S17_MAKE) final
	@status=0; \
	signoff run signoff/argyle_ser_s17.toml $(SIGNOFF_ARGS) --out $(S17)/signoff/argyle_ser_s17 || status=1; \
	$(MAKE) --no-print-directory s17-own-checks || status=1; \
	exit $$status

# The 1.0 scripts on the grade's folder. Each takes the period from the
# grade's design.json or constraints.
s17-own-checks: $(S17_SOURCES)/design.json
	$(S17_MAKE) own-checks SDC=s17/constraints/func.sdc \
	  XSTATE_DESIGN=$(S17_SOURCES)/design.json NAK_DESIGN=$(S17_SOURCES)/design.json
