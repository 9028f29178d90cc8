# ------------------------------------------------------------------------------
# orr_func.sdc
# Function mode constraints of the orr block at the product grade, 115 MHz
# ------------------------------------------------------------------------------

# Period of the core clock clk in ns; every other figure is the common text's
set clk_period 8.70

source [file join [file dirname [info script]] orr_func_common.sdc]
