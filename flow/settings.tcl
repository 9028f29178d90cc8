# ------------------------------------------------------------------------------
# settings.tcl
# Floorplan, grid, placement and scan settings by stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# Views as sign-off reads them: the flow platform's copy of the kit where it
# has one, else the kit's own
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc view {folder file} {
  global kit platform
  if {[file exists $platform/$folder/$file]} {
    return $platform/$folder/$file
  }
  return $kit/sg13g2_sram/$folder/$file
}

set tech_lef   $platform/lef/sg13g2_tech.lef
set cell_lef   $platform/lef/sg13g2_stdcell.lef
set sram_names {512x32 256x16 256x48 256x64 256x32}

set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_lefs {}
foreach shape $sram_names {
  set macro RM_IHPSG13_1P_${shape}_c2_bm_bist
  lappend slow_libs [view lib ${macro}_slow_1p08V_125C.lib]
  lappend fast_libs [view lib ${macro}_fast_1p32V_m55C.lib]
  lappend sram_lefs [view lef $macro.lef]
}

set site       CoreSite
set site_width 0.48
set row_height 3.78

# ------------------------------------------------------------------------------
# Floorplan: core size
# ------------------------------------------------------------------------------

# Utilization is standard cells plus macros over the core. The cell area is
# the placed figure that the outline is sized for, and the one value to change
# when the outline is frozen (floorplan document, sections 1 and 8).
set cell_area_um2  700000.0
set macro_area_um2 912123.0
set utilization    0.52
set aspect         1.5

set core_area_um2 [expr {($cell_area_um2 + $macro_area_um2) / $utilization}]
set core_sites    [expr {round(sqrt($core_area_um2 * $aspect) / $site_width)}]
set core_rows     [expr {round(sqrt($core_area_um2 / $aspect) / $row_height)}]
set core_width    [expr {$core_sites * $site_width}]
set core_height   [expr {$core_rows * $row_height}]

# Die margin: room for the pins, in whole sites and rows
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

# ------------------------------------------------------------------------------
# Floorplan: macros
# ------------------------------------------------------------------------------

# Gaps between macros, the west region kept free of macros, and the keep-out
# around each macro
set strip_channel 30.0
set spine_channel 30.0
set west_width    690.0
set macro_halo    10.0

# Macro rows, as {instance pattern} lists in placement order from west to east
set north_strip {*buffer0_bank0* *buffer1_bank0* *buffer2_bank0* *entry_low*}
set south_strip {*buffer0_bank1* *buffer1_bank1* *buffer2_bank1* *entry_mid*}
set spine_upper {*label0* *confidence_a*}
set spine_lower {*label1* *confidence_b*}
set east_macro  *entry_high*

# Orientation of each row: pins face the logic that uses them
set north_orient R0
set south_orient MX
set upper_orient MX
set lower_orient R0
set east_orient  MX

# ------------------------------------------------------------------------------
# Floorplan: pins
# ------------------------------------------------------------------------------

# Horizontal layer for pins on the west and east edges
set pin_layer      Metal3
set west_pin_pitch 5.04
set east_pin_pitch 5.04
set group_gap      25.2

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers Metal2-Metal5
set top_layer     Metal5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# TopMetal1 pitch for each net, set for under 1.5% static drop (floorplan
# document, section 5)
set rail_width       0.44
set top_strap_width  2.20
set top_strap_pitch  75.6
set macro_m5_width   3.00
set macro_m5_pitch   30.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.60
set place_seed    1

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set core_chains 8
set ring_chains 1
