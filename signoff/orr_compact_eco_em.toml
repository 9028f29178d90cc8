# ------------------------------------------------------------------------------
# orr_compact_eco_em.toml
# Currents of the compact flight revision's grid
# ------------------------------------------------------------------------------

include = ["signoff/orr_compact_130.limits.toml", "signoff/orr_block.toml", "signoff/orr_compact_supply.toml", "signoff/orr_compact_flight.toml"]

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

# The 130 MHz workload at the fast corner, for the grid's current-density
# check alone (make em-check). The switching current at 1.32 V is higher than
# at the typical corner's 1.20 V, where the drop is signed off.
[power]
workload = "test=workload +period_ns=7.69"
corner   = "fast_1p32V_m40C"
