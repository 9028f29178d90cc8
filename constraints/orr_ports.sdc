# ------------------------------------------------------------------------------
# orr_ports.sdc
# Port drivers, loads, budgets and derates of both modes
# ------------------------------------------------------------------------------

# The mode file sets these before it sources this one.
#   sample_budget   input delay of the samples
#   ring_budget     input and output delay of the ring ports
#   downlink_budget input and output delay of the downlink port
#   scan_budget     input and output delay of the scan ports

# ------------------------------------------------------------------------------
# Uncertainty and on-chip variation
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Chip top drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Budgets from the mean clock arrival at the registers
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Samples, west edge
set_input_delay {*}$core_arrival -max $sample_budget [get_ports {sample_valid sample_i[*] sample_q[*]}]
set_input_delay {*}$core_arrival -min 0.0            [get_ports {sample_valid sample_i[*] sample_q[*]}]

# Register ring, west edge
set_input_delay  {*}$ring_arrival -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_arrival -min 0.0          [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_arrival -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_arrival -min 0.0          [get_ports {ring_out_valid ring_out_data[*]}]

# Downlink, east edge
set_input_delay  {*}$core_arrival -max $downlink_budget [get_ports downlink_ready]
set_input_delay  {*}$core_arrival -min 0.0              [get_ports downlink_ready]
set_output_delay {*}$core_arrival -max $downlink_budget [get_ports {downlink_valid downlink_data[*]}]
set_output_delay {*}$core_arrival -min 0.0              [get_ports {downlink_valid downlink_data[*]}]

# Scan chains 0 to 7 on clk, chain 8 on ring_clk
set_input_delay  {*}$core_arrival -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_arrival -min 0.0          [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival -min 0.0          [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$ring_arrival -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_arrival -min 0.0          [get_ports {scan_in[8]}]
set_output_delay {*}$ring_arrival -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -min 0.0          [get_ports {scan_out[8]}]
