# ------------------------------------------------------------------------------
# orr_compact_130.limits.toml
# Sign-off limits of the ORR resolver, compact outline, 130 MHz grade
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000

[limits]
# Block share of the chip's 3% per rail
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks, core clock at the 130 MHz grade
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.69
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "sample_*"
modes    = ["func"]
input_ns = [0.0, 3.9]
against  = "mean"

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 20.0]
against  = "mean"

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 20.0]
against   = "mean"

[[timing.port]]
name      = "downlink_*"
modes     = ["func"]
input_ns  = [0.0, 5.65]
output_ns = [0.0, 5.65]
against   = "mean"

# Drivers and loads of the chip top, in every mode
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_resolve_cycles"
max    = 3200

# ------------------------------------------------------------------------------
# Outline of the compact derivative: about 3:2 at 65% utilization
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 2330000

# ------------------------------------------------------------------------------
# Power on the workload run at the grade's period
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 15.0
