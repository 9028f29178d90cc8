# ------------------------------------------------------------------------------
# orr_crossings.sdc
# Bounds on the clk and ring_clk crossings
# ------------------------------------------------------------------------------

# The mode file sets crossing_bound, the shorter of the two periods.

# Ring to core: request synchronizers and the held write data. The data stays
# still from before the request leaves until the acknowledge returns, and the
# core samples it two clk edges after the request, so one clk period bounds it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Ring to core: a synchronizer's first stage may go metastable, so no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: acknowledge synchronizers, the core reset state and the held
# counter snapshots, bounded by one clk period for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Core to ring: no hold check on an asynchronous capture
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
