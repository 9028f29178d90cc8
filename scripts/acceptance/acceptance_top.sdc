# ------------------------------------------------------------------------------
# acceptance_top.sdc
# Function mode of the four-copy top, block budgets
# ------------------------------------------------------------------------------

# The timing script sets these from the speed grade and the block's clock
# arrival table before it reads this file.
#   clk_period            clk period of the grade, ns
#   core_early core_late  clk arrival at the block's registers, ns
#   ring_early ring_late  ring_clk arrival at the block's registers, ns

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Each copy's clock pins, straight from a port, as from a leaf of the chip's tree
create_clock -name clk      -period $clk_period [get_ports {clk[*]}]
create_clock -name ring_clk -period 50.0 [get_ports {ring_clk[*]}]
set_propagated_clock [get_clocks {clk ring_clk}]

# The chip's own registers on each interface
create_clock -name chip_clk      -period $clk_period
create_clock -name chip_ring_clk -period 50.0

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Function mode: scan chains idle
set_case_analysis 0 [get_ports {scan_en[*]}]

# Function mode: reset synchronizers in use
set_case_analysis 0 [get_ports {test_mode[*]}]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port budgets of the specification
# ------------------------------------------------------------------------------

# The budgets count from the clock's mean arrival at the block's registers,
# where the chip balances its own registers: a -max delay counts from the late
# arrival and a -min delay from the early one, as the block was signed off.
proc budget {command clock side budget ports} {
  global core_early core_late ring_early ring_late
  set arrival [dict get [list \
    chip_clk,max $core_late chip_clk,min $core_early \
    chip_ring_clk,max $ring_late chip_ring_clk,min $ring_early] $clock,$side]
  if {$command eq "input"} {
    set delay [expr {$budget + $arrival}]
  } else {
    set delay [expr {$budget - $arrival}]
  }
  set_${command}_delay -clock $clock -$side $delay $ports
}

# Samples
budget input chip_clk max 3.90 [get_ports {sample_valid[*] sample_i[*] sample_q[*]}]
budget input chip_clk min 0.0  [get_ports {sample_valid[*] sample_i[*] sample_q[*]}]

# Register ring
budget input  chip_ring_clk max 20.0 [get_ports {ring_in_valid[*] ring_in_data[*]}]
budget input  chip_ring_clk min 0.0  [get_ports {ring_in_valid[*] ring_in_data[*]}]
budget output chip_ring_clk max 20.0 [get_ports {ring_out_valid[*] ring_out_data[*]}]
budget output chip_ring_clk min 0.0  [get_ports {ring_out_valid[*] ring_out_data[*]}]

# Downlink
budget input  chip_clk max 5.65 [get_ports {downlink_ready[*]}]
budget input  chip_clk min 0.0  [get_ports {downlink_ready[*]}]
budget output chip_clk max 5.65 [get_ports {downlink_valid[*] downlink_data[*]}]
budget output chip_clk min 0.0  [get_ports {downlink_valid[*] downlink_data[*]}]

# ------------------------------------------------------------------------------
# Ports with the block's own budgets
# ------------------------------------------------------------------------------

# Scan chains in function mode, as the block's function constraints set them:
# chains 0 to 7 on clk, chain 8 on ring_clk
set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
foreach copy {0 1 2 3} {
  for {set chain 0} {$chain < 9} {incr chain} {
    set bit [expr {$copy * 9 + $chain}]
    if {$chain < 8} {
      lappend core_scan_in  [get_ports "scan_in\[$bit\]"]
      lappend core_scan_out [get_ports "scan_out\[$bit\]"]
    } else {
      lappend ring_scan_in  [get_ports "scan_in\[$bit\]"]
      lappend ring_scan_out [get_ports "scan_out\[$bit\]"]
    }
  }
}

budget input  chip_clk      max 2.0 $core_scan_in
budget input  chip_clk      min 0.0 $core_scan_in
budget output chip_clk      max 2.0 $core_scan_out
budget output chip_clk      min 0.0 $core_scan_out
budget input  chip_ring_clk max 2.0 $ring_scan_in
budget input  chip_ring_clk min 0.0 $ring_scan_in
budget output chip_ring_clk max 2.0 $ring_scan_out
budget output chip_ring_clk min 0.0 $ring_scan_out

# Resets: plain inputs of their own clock, with no hold check, because their
# synchronizers take them at any time. The block's own bound, one period with
# the clock latency left out, holds only in the flat view: the model folds
# that latency into the reset pin's arcs.
budget input chip_clk      max 0.0 [get_ports {rst_n[*]}]
budget input chip_ring_clk max 0.0 [get_ports {ring_rst_n[*]}]
set_false_path -hold -from [get_ports {rst_n[*]}]
set_false_path -hold -from [get_ports {ring_rst_n[*]}]
