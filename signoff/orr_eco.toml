# ------------------------------------------------------------------------------
# orr_eco.toml
# Sign-off of the flight revision at 115 MHz
# ------------------------------------------------------------------------------

include = ["signoff/orr.limits.toml", "signoff/orr_block.toml", "signoff/orr_product_supply.toml", "signoff/orr_flight.toml"]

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
