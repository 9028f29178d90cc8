# ------------------------------------------------------------------------------
# orr_eco_130.toml
# Sign-off of the flight revision at 130 MHz
# ------------------------------------------------------------------------------

include = ["signoff/orr_130.limits.toml", "signoff/orr_block.toml", "signoff/orr_product_supply.toml", "signoff/orr_flight.toml"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/orr_func_130.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orr_shift.sdc"]

# ------------------------------------------------------------------------------
# Workload
# ------------------------------------------------------------------------------

# The bench paces eight samples in 115 clk cycles at any period, so at 7.69 ns
# the workload carries 9.05 Msps against the product's 8 Msps, and the power
# figure is an upper bound for the grade.
[power]
workload = "test=workload +period_ns=7.69"
