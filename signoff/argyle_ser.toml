# ----------------------------------------------------------------------
# argyle_ser.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------

include = "signoff/argyle_ser.limits.toml"
design  = "design.json"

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

# Scan ports carry no outside budget in functional mode, where the SDC
# gives them zero delay, and 2 ns against the tester in shift mode.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
