# ------------------------------------------------------------------------------
# orr_compact.toml
# Sign-off of the compact base revision at 115 MHz
# ------------------------------------------------------------------------------

include = ["signoff/orr_compact.limits.toml", "signoff/orr_block.toml", "signoff/orr_compact_supply.toml", "signoff/orr_compact_base.toml"]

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
# Workload
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
