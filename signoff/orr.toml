# ------------------------------------------------------------------------------
# orr.toml
# Sign-off configuration of the base revision
# ------------------------------------------------------------------------------

include = "signoff/orr.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/orr.v"
def   = "build/flow/final/orr.def"
gds   = "build/flow/final/orr.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/orr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orr_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's, as the SDC of each mode sets them
# ------------------------------------------------------------------------------

# Scan ports in function mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the function mode's budgets on the data ports
[[timing.port]]
name     = "sample_*"
modes    = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = "downlink_*"
modes     = ["shift"]
input_ns  = [0.0, 5.65]
output_ns = [0.0, 5.65]

# Scan ports in shift mode, a quarter of the 40 ns shift period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "reset ports enter through two-flop reset synchronisers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronisers so that shift never resets the block"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
