# ----------------------------------------------------------------------
# argyle_ser.toml
# Sign-off configuration of the flat block, release 1.3
# ----------------------------------------------------------------------

include = "signoff/argyle_ser.limits.toml"
design  = "build/src/design.json"

# The sources are the frozen RTL and bench with the patches of releases
# 1.1, 1.2 and 1.3 (make sources).

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/results/asap7/argyle_ser/base/6_final.odb"
gds   = "build/flow/results/asap7/argyle_ser/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros and inserted test logic
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched after it; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Port environment and shift-mode budgets
# ----------------------------------------------------------------------

# The neighbouring PHYs and blocks drive through a BUFx2 and load each
# output with 2 fF; the specification states no other figure.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Shift mode keeps the functional budgets, which a 10 ns clock meets with
# room; the specification gives budgets for functional mode only.
[[timing.port]]
name     = "lane*_data*"
modes    = ["shift"]
input_ns = [0.0, 1.75]

[[timing.port]]
name     = "bc_data*"
modes    = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name     = "stream_in*"
modes    = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "stream_out*"
modes     = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "dac_code*"
modes     = ["shift"]
output_ns = [0.0, 0.35]

# Scan ports have 200 ps each way in functional mode, where they are
# idle, and 2 ns against the tester in shift mode.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.2]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# scan_en is timed in shift only, at the clock gates, against each clock
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 2.0]

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# The four lane clocks, bc_clk and core_clk come from separate sources
# and keep no fixed phase, so no clocks are listed as related.

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane*_rst_n", "bc_rst_n"]
modes  = ["func"]
reason = "each reset port is asserted asynchronously and released through a two-stage synchronizer in each domain that it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_lane_fifo.read_side_reset_reg", "g_lane[*].u_lane_fifo.u_read_reset.peer_side_reset_reg",
          "u_bc_fifo.read_side_reset_reg", "u_bc_fifo.u_read_reset.peer_side_reset_reg"]
reason = "reset handshake flags between the two sides of an elastic buffer"

[[crossing]]
scheme = "synchroniser"
from     = ["g_lane[*].u_lane_fifo.u_write_pointer_sync.data_in[*]_reg", "u_bc_fifo.u_write_pointer_sync.data_in[*]_reg"]
gated_by = ["g_lane[*].u_lane_fifo.read_side_reset_reg", "u_bc_fifo.read_side_reset_reg"]
reason   = "Gray-coded write pointers, one bit changing a write; the read side's retimed reset clears the second stage"

# Synthesis merges the top bit of the binary read count with the equal
# top bit of its Gray code, so the binary register launches that bit and
# no other.
[[crossing]]
scheme = "synchroniser"
from     = ["g_lane[*].u_lane_fifo.read_binary[4]_reg", "g_lane[*].u_lane_fifo.read_gray[*]_reg",
            "u_bc_fifo.read_binary[3]_reg", "u_bc_fifo.read_gray[*]_reg"]
gated_by = ["g_lane[*].u_lane_fifo.u_read_reset.peer_side_reset_reg", "g_lane[*].u_lane_fifo.u_write_reset.peer_reset_reg",
            "u_bc_fifo.u_read_reset.peer_side_reset_reg", "u_bc_fifo.u_write_reset.peer_reset_reg"]
reason   = "Gray-coded read pointers, one bit changing a read; the write side's retimed resets clear the second stage"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_lane_fifo.g_row[*].row_data[*]_reg", "u_bc_fifo.g_row[*].row_data[*]_reg"]
reason = "buffer rows are read only behind the synchronized write pointer, which shows them written at least two read clocks earlier"
