# ------------------------------------------------------------------------------
# orr_shift.sdc
# Scan shift mode constraints of the orr block
# ------------------------------------------------------------------------------

set constraints [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every flip-flop loads its scan input, clock gates open
set_case_analysis 1 [get_ports scan_en]

# Shift mode: reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# Shift mode: the tester holds the core reset inactive
set_case_analysis 1 [get_ports rst_n]

# Shift mode: the tester holds the ring reset inactive
set_case_analysis 1 [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set sample_budget   3.90
set ring_budget     20.0
set downlink_budget 5.65
set scan_budget     10.0

source [file join $constraints orr_ports.sdc]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

set crossing_bound 40.0

source [file join $constraints orr_crossings.sdc]
