# ------------------------------------------------------------------------------
# orr_func_common.sdc
# Function mode constraints of the orr block, one text for both speed grades
# ------------------------------------------------------------------------------

# The grade's file (orr_func.sdc at 115 MHz, orr_func_130.sdc at 130 MHz) sets
# clk_period and sources this text; nothing else differs between the grades.

set constraints [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Function mode: scan chains idle, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Function mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set sample_budget   3.90
set ring_budget     20.0
set downlink_budget 5.65
set scan_budget     2.00

source [file join $constraints orr_ports.sdc]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The resets reach only the first stage of their reset synchronizer, so they
# are timed as data from their own clock, with no budget of the chip top.
set_input_delay {*}$core_arrival 0.0 [get_ports rst_n]
set_input_delay {*}$ring_arrival 0.0 [get_ports ring_rst_n]

# Core reset: asserted and released at any time and sampled by the core reset
# synchronizer, so it is bounded by one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Ring reset: as the core reset, sampled by the ring reset synchronizer
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

set crossing_bound $clk_period

source [file join $constraints orr_crossings.sdc]
