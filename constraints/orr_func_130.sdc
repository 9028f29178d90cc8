# ------------------------------------------------------------------------------
# orr_func_130.sdc
# Function mode constraints of the orr block at the 130 MHz grade
# ------------------------------------------------------------------------------

# Period of the core clock clk in ns; every other figure is the common text's
set clk_period 7.69

source [file join [file dirname [info script]] orr_func_common.sdc]
