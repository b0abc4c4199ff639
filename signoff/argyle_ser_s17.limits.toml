# ----------------------------------------------------------------------
# argyle_ser_s17.limits.toml
# Sign-off limits of the 17 GBd speed grade, core_clk at 1.0625 GHz
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.8

# ----------------------------------------------------------------------
# Clocks, functional mode
# ----------------------------------------------------------------------

# 1.0625 GHz carries 17 GBd at 16 symbols a cycle. The period is rounded
# down and the setup uncertainty, 3% of it, rounded up. The replay
# buffer's 72 slots of 60 cycles then hold 4.07 us of frames.
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.010, 0.0283]

# 202.5 MHz is the top of the 0.5% down-spread
[[timing.clock]]
name           = "lane*_clk"
modes          = ["func"]
period_ns      = 4.938
uncertainty_ns = [0.010, 0.148]

[[timing.clock]]
name           = "bc_clk"
modes          = ["func"]
period_ns      = 12.800
uncertainty_ns = [0.010, 0.384]

# ----------------------------------------------------------------------
# Clocks, scan shift mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.000
uncertainty_ns = [0.010, 0.300]

# ----------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------

[[timing.port]]
name     = "lane*_data*"
modes    = ["func"]
input_ns = [0.0, 1.75]

[[timing.port]]
name     = "bc_data*"
modes    = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name     = "stream_in*"
modes    = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "stream_out*"
modes     = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "dac_code*"
modes     = ["func"]
output_ns = [0.0, 0.35]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# line symbols per core cycle in the sustained workload, replays included
[[goal]]
figure = "bench_symbols_per_cycle"
min    = 16.0

# The speed grade keeps the outline fixed at RTL freeze: 52% utilization
# at 3:2 east to west on the frozen netlist gives a die of
# 202.122 x 134.730 um
[[goal]]
figure = "die_area_um2"
min    = 27231.0
max    = 27233.0
