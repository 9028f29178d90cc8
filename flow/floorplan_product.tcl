# ------------------------------------------------------------------------------
# floorplan_product.tcl
# Macro rows and keep-outs of the product outline
# ------------------------------------------------------------------------------

# North strip: bank 0 of the window buffers and candidate 0, flush with the
# north edge, pins facing south
set strip_height [macro_height [find_macro RM_IHPSG13_1P_512x32* [lindex $north_strip 0]]]
set north [place_row $north_strip $left [expr {$top - $strip_height}] $north_orient $strip_channel]

# South strip: bank 1 and candidate 1, flush with the south edge, pins north
set south [place_row $south_strip $left $bottom $south_orient $strip_channel]

# Spine: labels and confidences back to back at mid-height, the upper row's
# pins facing north and the lower row's facing south
set spine_x   [expr {$left + $west_width + $spine_channel}]
set middle    [expr {$bottom + round(($top - $bottom) / 2 / $row_height) * $row_height}]
set row_depth [macro_height [find_macro RM_IHPSG13_1P_256x* [lindex $spine_upper 0]]]
set upper [place_row $spine_upper $spine_x $middle $upper_orient $spine_channel]
set lower [place_row $spine_lower $spine_x [expr {$middle - $row_depth}] $lower_orient $spine_channel]

# Candidate 2: alone in the east region, centred between spine and east edge
set last       [lindex $upper end]
set spine_end  [ord::dbu_to_microns [[$last getBBox] xMax]]
set high       [find_macro RM_IHPSG13_1P_256x32* $east_macro]
set high_x     [snap_up [expr {($spine_end + $right - [macro_width $high]) / 2}] $site_width]
set high_y     [expr {$middle - [macro_height $high] / 2}]
place_macro -macro_name [$high getName] -location [list $high_x $high_y] -orientation $east_orient
$high setPlacementStatus FIRM

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows stop a halo short of every macro. The halo leaves the router room to
# reach the pin row along each macro's edge and the grid room for its vias.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels between macros of one strip end at the core edge with no pins on
# either side, so cells placed there would be cut off: block them.
block_strip_gaps [list $north $south]

# The spine's channel carries wires between the bands above and below it and
# takes no cells.
set box_west [[lindex $upper 0] getBBox]
set box_east [[lindex $lower 1] getBBox]
create_blockage -region [list \
  [ord::dbu_to_microns [$box_west xMax]] [ord::dbu_to_microns [$box_east yMin]] \
  [ord::dbu_to_microns [$box_east xMin]] [ord::dbu_to_microns [$box_west yMax]]]

# Wires between the bands turn round the spine's ends and pass through its
# channel. The placer filled these mouths with cells, and global routing
# overflowed there, so they keep cells out at first: the spine channel's
# mouths and the spine's west end to a depth past the halo, and the gap
# between the spine and candidate 2.
lassign [microns_box $box_west] - - channel_west spine_top
lassign [microns_box $box_east] channel_east spine_bottom - -
create_blockage -soft -region [list \
  [expr {$channel_west - $macro_halo}] $spine_top \
  [expr {$channel_east + $macro_halo}] [expr {$spine_top + $macro_halo + $mouth_depth}]]
create_blockage -soft -region [list \
  [expr {$channel_west - $macro_halo}] [expr {$spine_bottom - $macro_halo - $mouth_depth}] \
  [expr {$channel_east + $macro_halo}] $spine_bottom]

create_blockage -soft -region [list \
  [expr {$spine_x - $macro_halo - $mouth_depth}] [expr {$spine_bottom - $macro_halo}] \
  $spine_x [expr {$spine_top + $macro_halo}]]

set high_west [ord::dbu_to_microns [[$high getBBox] xMin]]
create_blockage -soft -region [list \
  $spine_end [expr {$spine_bottom - $macro_halo}] $high_west [expr {$spine_top + $macro_halo}]]
