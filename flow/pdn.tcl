# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid on Metal1, Metal5 and TopMetal1 with SRAM grids
# ------------------------------------------------------------------------------

set stage_input scan
source flow/read_design.tcl

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Standard cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAMs: periphery and array both take the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 stripes are the block's supply pins, which the chip top joins from
# TopMetal2. TopMetal2 itself stays free.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]

# Rails rise straight to TopMetal1 in via stacks. Metal5 stripes over the cells
# would sit above rails of the other net and block those stacks, so Metal5
# carries supply only across the SRAMs and is left to signals elsewhere.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# Each SRAM brings VDD!, VDDARRAY! and VSS! up as full-height Metal4 bars.
# Metal5 stripes across every macro join the bars to the TopMetal1 stripes.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo]

add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width \
  -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
