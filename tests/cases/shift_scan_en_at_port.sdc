# ----------------------------------------------------------------------
# shift_scan_en_at_port.sdc
# Shift constraints with scan_en held at its port
# ----------------------------------------------------------------------

# Units are the ASAP7 libraries' ps and fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Six clocks, all asynchronous to one another. Every crossing between them
# is bounded below; none is cut.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold  10  [get_clocks core_clk]

# Every clock shifts at 100 MHz
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 10000 [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup 300 [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold  10  [get_clocks lane${lane}_clk]
}

create_clock -name bc_clk -period 10000 [get_ports bc_clk]
set_clock_uncertainty -setup 300 [get_clocks bc_clk]
set_clock_uncertainty -hold  10  [get_clocks bc_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

# 5% on-chip variation on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM's Liberty view is typical only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input, clock gates open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed, resets straight from the ports
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# West: eDP lanes
# ----------------------------------------------------------------------

foreach lane {0 1 2 3} {
  set lane_clock [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$lane_clock -max 1750 [get_ports lane${lane}_data*]
  set_input_delay {*}$lane_clock -min 0    [get_ports lane${lane}_data*]
}

# ----------------------------------------------------------------------
# East: back channel and DAC codes
# ----------------------------------------------------------------------

set back_channel_clock [at_mean_arrival bc_clk]
set_input_delay {*}$back_channel_clock -max 4500 [get_ports bc_data*]
set_input_delay {*}$back_channel_clock -min 0    [get_ports bc_data*]

set core_clock [at_mean_arrival core_clk]
set_output_delay {*}$core_clock -max 350 [get_ports dac_code*]
set_output_delay {*}$core_clock -min 0   [get_ports dac_code*]

# ----------------------------------------------------------------------
# North to south: pass-through
# ----------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 550 [get_ports stream_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports stream_in*]
set_output_delay {*}$core_clock -max 550 [get_ports stream_out*]
set_output_delay {*}$core_clock -min 0   [get_ports stream_out*]

# ----------------------------------------------------------------------
# South-west: scan
# ----------------------------------------------------------------------

# Chains 0 to 3 run on lane 0 to 3, chain 4 on bc_clk, chains 5 to 15 on
# core_clk. The tester has a fifth of the shift period on each side.
set chain_clocks {lane0_clk lane1_clk lane2_clk lane3_clk bc_clk
                  core_clk core_clk core_clk core_clk core_clk core_clk
                  core_clk core_clk core_clk core_clk core_clk}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} clock $chain_clocks {
  set chain_clock [at_mean_arrival $clock]
  set_input_delay  {*}$chain_clock -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$chain_clock -min 0    [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0    [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Each reset port belongs to its own domain. The bound below replaces the
# clock's setup relation, so the delay here only names the domain.
foreach domain {core lane0 lane1 lane2 lane3 bc} {
  set_input_delay {*}[at_mean_arrival ${domain}_clk] 0 [get_ports ${domain}_rst_n]
}

# In shift the reset synchronizers are bypassed, so the reset ports reach
# every flop's synchronous reset. The tester changes them only between
# scan loads, so half a shift period bounds them with room to spare.
set_max_delay 5000 -ignore_clock_latency \
  -from [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n bc_rst_n}]
# Asynchronous reset ports, no hold relation to any clock
set_false_path -hold \
  -from [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n bc_rst_n}]

# ----------------------------------------------------------------------
# Crossings: lane buffers
# ----------------------------------------------------------------------

foreach lane {0 1 2 3} {
  set buffer "g_lane\[$lane\].u_lane_fifo"

  # Write pointer, Gray coded, lane to core: the specification's 500 ps
  # from launch to the first synchronizer stage
  set_max_delay 500 -ignore_clock_latency -from [get_clocks lane${lane}_clk] \
    -to [get_cells $buffer.u_write_pointer_sync.first_stage*]
  # Same Gray bus, asynchronous, no hold relation
  set_false_path -hold -from [get_clocks lane${lane}_clk] \
    -to [get_cells $buffer.u_write_pointer_sync.first_stage*]

  # Read pointer, Gray coded, core to lane: 500 ps as above
  set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_cells $buffer.u_read_pointer_sync.first_stage*]
  # Same Gray bus, asynchronous, no hold relation
  set_false_path -hold -from [get_clocks core_clk] \
    -to [get_cells $buffer.u_read_pointer_sync.first_stage*]

  # Side resets of the handshake, each into the other side's synchronizer.
  # The handshake waits for the synchronized level, so delay only adds
  # latency; one core period keeps it short against the fastest clock.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane${lane}_clk] \
    -to [get_cells $buffer.u_read_reset.u_peer_sync.first_stage*]
  # Write side reset into the read side, asynchronous, no hold relation
  set_false_path -hold -from [get_clocks lane${lane}_clk] \
    -to [get_cells $buffer.u_read_reset.u_peer_sync.first_stage*]
  # Read side reset into the write side, bounded as above
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_cells $buffer.u_write_reset.u_peer_sync.first_stage*]
  # Read side reset into the write side, asynchronous, no hold relation
  set_false_path -hold -from [get_clocks core_clk] \
    -to [get_cells $buffer.u_write_reset.u_peer_sync.first_stage*]

  # Storage rows into the core side. A row is read only after the write
  # pointer that covers it has passed both synchronizer stages, at least
  # two core periods after the row was written, so one core period bounds
  # the row data with a period to spare.
  set_max_delay 1000 -ignore_clock_latency -from [get_cells $buffer.g_row*.row_data*] \
    -to [get_clocks core_clk]
  # Row data read under the pointer protocol, no hold relation
  set_false_path -hold -from [get_cells $buffer.g_row*.row_data*] \
    -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------
# Crossings: back-channel buffer
# ----------------------------------------------------------------------

# Write pointer, Gray coded, bc to core: the specification's 500 ps
set_max_delay 500 -ignore_clock_latency -from [get_clocks bc_clk] \
  -to [get_cells u_bc_fifo.u_write_pointer_sync.first_stage*]
# Same Gray bus, asynchronous, no hold relation
set_false_path -hold -from [get_clocks bc_clk] \
  -to [get_cells u_bc_fifo.u_write_pointer_sync.first_stage*]

# Read pointer, Gray coded, core to bc: 500 ps as above
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_cells u_bc_fifo.u_read_pointer_sync.first_stage*]
# Same Gray bus, asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_cells u_bc_fifo.u_read_pointer_sync.first_stage*]

# Side resets of the handshake, bounded as for the lane buffers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks bc_clk] \
  -to [get_cells u_bc_fifo.u_read_reset.u_peer_sync.first_stage*]
# Write side reset into the read side, asynchronous, no hold relation
set_false_path -hold -from [get_clocks bc_clk] \
  -to [get_cells u_bc_fifo.u_read_reset.u_peer_sync.first_stage*]
# Read side reset into the write side, bounded as for the lane buffers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_cells u_bc_fifo.u_write_reset.u_peer_sync.first_stage*]
# Read side reset into the write side, asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_cells u_bc_fifo.u_write_reset.u_peer_sync.first_stage*]

# Storage rows into the core side, bounded as for the lane buffers (a row
# is read no earlier than two core periods after it was written)
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_bc_fifo.g_row*.row_data*] \
  -to [get_clocks core_clk]
# Row data read under the pointer protocol, no hold relation
set_false_path -hold -from [get_cells u_bc_fifo.g_row*.row_data*] \
  -to [get_clocks core_clk]

# ----------------------------------------------------------------------
# Multicycle: tap shadow to active
# ----------------------------------------------------------------------

# The active taps load from the shadow taps only when a frame's start
# word enters the FIR while ready is set, and the tap engine writes no
# shadow register for two cycles before ready and none until the load, so
# the data has two cycles (tx_fir assertion shadow_stable_before_load).
# Setup 2 with hold 1 keeps the hold check on the launch edge, as the
# pdVerse STA Mentor Guide describes in its question on confirming and
# fixing a genuine multicycle path (Technical Explanation).
set_multicycle_path -setup 2 -from [get_cells shadow_taps*] \
  -to [get_cells u_tx_fir.*active_taps*]
# Hold 1, paired with setup 2 on the same path (reason above)
set_multicycle_path -hold 1 -from [get_cells shadow_taps*] \
  -to [get_cells u_tx_fir.*active_taps*]
