# ----------------------------------------------------------------------
# synth.tcl
# Flat Yosys synthesis with readable register names
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------

# Equivalence and the constraints name registers, so every flop takes
# the name of the RTL bit that it drives, with _reg appended (for example
# u_bc_fifo.u_read_pointer_sync.first_stage[3]_reg), before mapping.
splitnets
yosys rename -wire -suffix _reg t:\$_*FF*_
tee -o $::env(REPORTS_DIR)/synth_registers.txt select -list t:\$_*FF*_

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
