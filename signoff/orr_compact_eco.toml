# ------------------------------------------------------------------------------
# orr_compact_eco.toml
# Sign-off of the compact flight revision at 115 MHz
# ------------------------------------------------------------------------------

include = ["signoff/orr_compact.limits.toml", "signoff/orr_block.toml", "signoff/orr_compact_supply.toml", "signoff/orr_compact_flight.toml"]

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
