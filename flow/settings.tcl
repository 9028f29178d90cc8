# ------------------------------------------------------------------------------
# settings.tcl
# Floorplan, grid, placement and scan settings by stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# The layout is implemented at the faster grade, 130 MHz: synthesis and every
# layout stage time clk at 7.69 ns. Setup at the product grade (115 MHz,
# constraints/orr_func.sdc) follows on the same layout, since the two texts
# differ only in the period, and hold does not depend on it.
set func_sdc constraints/orr_func_130.sdc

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
set typ_libs  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set sram_lefs {}
set sram_gds  {}
foreach shape $sram_names {
  set macro RM_IHPSG13_1P_${shape}_c2_bm_bist
  lappend slow_libs [view lib ${macro}_slow_1p08V_125C.lib]
  lappend typ_libs  [view lib ${macro}_typ_1p20V_25C.lib]
  lappend fast_libs [view lib ${macro}_fast_1p32V_m55C.lib]
  lappend sram_lefs [view lef $macro.lef]
  lappend sram_gds  [view gds $macro.gds]
}

set cell_gds  $platform/gds/sg13g2_stdcell.gds
set layer_map $platform/sg13g2.map

set site       CoreSite
set site_width 0.48
set row_height 3.78

# ------------------------------------------------------------------------------
# Floorplan: outline
# ------------------------------------------------------------------------------

# Each outline has a settings file of its own with its cell area, utilization,
# aspect and macro arrangement: the product's, about 3:2 at 52%, and the
# compact derivative's, about 3:2 at 65% (floorplan document, sections 1 and
# 11). Both build from the same netlist.
set outline product
if {[info exists ::env(FLOW_OUTLINE)]} {
  set outline $::env(FLOW_OUTLINE)
}
source flow/outline_$outline.tcl

set macro_area_um2 912123.0

set core_area_um2 [expr {($cell_area_um2 + $macro_area_um2) / $utilization}]
set core_sites    [expr {round(sqrt($core_area_um2 * $aspect) / $site_width)}]
set core_rows     [expr {round(sqrt($core_area_um2 / $aspect) / $row_height)}]
set core_width    [expr {$core_sites * $site_width}]
set core_height   [expr {$core_rows * $row_height}]

# Die margin: room for the pins, in whole sites and rows
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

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
set bottom_layer  Metal2
set top_layer     Metal5

# Share of each layer's tracks that global routing holds back. Metal2 carries
# most pin access beside the rails, so it keeps the most room.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# Antenna cells, and fillers without decap, which break rule M1.b
set antenna_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set route_seed 1

# Nets that the late change rewires, in the base and in the change
set rewired_layers Metal2-Metal4

# Extraction rules that sign-off reads too, and the spread of resistance and
# capacitance at its slow and fast corners
set extraction_rules $platform/IHP_rcx_patterns.rules
set rc_factors       {slow 1.12 typ 1.00 fast 0.88}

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
# Spare cells
# ------------------------------------------------------------------------------

# Change set: the late change mapped onto the spare types, times 1.5 and
# rounded up, of each type (floorplan document, section 7). The flip-flops
# take the centroid registers' own scan flip-flop. Delay cells for hold on the
# count are counted apart from the buffers.
set change_set {
  sg13g2_mux2_1  144
  sg13g2_and2_1   27
  sg13g2_or2_1     2
  sg13g2_nand2_1   3
  sg13g2_nor2_1    6
  sg13g2_xor2_1    6
  sg13g2_xnor2_1   2
  sg13g2_inv_1     3
  sg13g2_buf_4    24
}
set change_set_flops  10
set change_set_delays {sg13g2_dlygate4sd3_1 4}

# Step selects per adder: one for each of the 12 changed step bits and one
# more beside every second bit
set selects_per_adder 18

# Islands on a square grid over the standard-cell area, each the same mix and
# one scan flip-flop on the free clock. The pitch gives 35 islands, which keeps
# the spares and their tie cells near 10,000 um2.
set island_pitch 205.0
set island_mix {
  sg13g2_nand2_1 2
  sg13g2_nor2_1  2
  sg13g2_inv_1   2
  sg13g2_mux2_1  1
  sg13g2_xor2_1  1
  sg13g2_buf_2   1
}

# Inputs are tied low, at most the fanout limit to a tie cell
set spare_tie_cell sg13g2_tielo
set spare_tie_pin  L_LO

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the leaves. At 2,600 flip-flops per mm2
# between the strips, eight take a square of about 55 um, so a leaf may reach
# 60 um to gather them. The roots stand at the clock pins on the west edge,
# and trunks run up to 2 mm east to the candidate SRAMs (floorplan document,
# section 6).
set clock_root_cell       sg13g2_buf_16
set clock_cells           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_fanout     8
set clock_leaf_span       60.0
set clock_root_reach      40.0
set clock_max_skew        0.15

# Free sinks that the clustering engine's gated leaves keep for the late change
set eco_free_sinks 6

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup is aimed past zero because the repair's estimates use nominal wire RC,
# while sign-off times the slow corner on an extraction 12% higher: the worst
# update path read 0.133 ns on nominal and 0.049 ns on the scaled extraction
# (run F25).
set setup_margin 0.15

# Hold is aimed past zero, because the flow's hold estimate on flip-flop
# paths reads up to 0.05 ns better than sign-off's extraction at the fast
# corner (0.15 ns aimed, +0.100 ns signed off in S6). A wider margin added
# 3,500 um2 of hold cells at 7.69 ns and took the utilization past 53% (run
# F28).
set hold_margin 0.10

# The SRAM inputs lose more, 0.09 to 0.12 ns from global routes to sign-off
# (runs F13 and F14), so their clock pins carry a larger hold uncertainty
# while hold is repaired: the constraints' 0.05 ns and 0.15 ns more, which
# keeps their aim of release 1.2.
set sram_repair_hold_uncertainty 0.20

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set core_chains 8
set ring_chains 1
