# ------------------------------------------------------------------------------
# floorplan_compact.tcl
# Macro rows and keep-outs of the compact outline
# ------------------------------------------------------------------------------

# North strip: bank 0 of the window buffers and confidence A, each flush with
# the north edge, pins facing south
set north {}
set x $left
foreach pattern $north_strip {
  set inst [find_macro RM_IHPSG13_1P_* $pattern]
  lappend north {*}[place_row [list $pattern] $x [expr {$top - [macro_height $inst]}] $north_orient 0]
  set x [snap_up [expr {$x + [macro_width $inst] + $strip_channel}] $site_width]
}

# South strip: bank 1 and confidence B, flush with the south edge, pins north
set south [place_row $south_strip $left $bottom $south_orient $strip_channel]

# Label spine: the two label memories back to back at mid-height, east of the
# west region, the upper one's pins facing north and the lower one's south
set middle     [expr {$bottom + round(($top - $bottom) / 2 / $row_height) * $row_height}]
set spine_x    [expr {$left + $west_width}]
set label_depth [macro_height [find_macro RM_IHPSG13_1P_256x16* $label_upper]]
set upper [place_row [list $label_upper] $spine_x $middle $label_upper_orient 0]
set lower [place_row [list $label_lower] $spine_x [expr {$middle - $label_depth}] $label_lower_orient 0]
set spine_end [ord::dbu_to_microns [[[lindex $upper 0] getBBox] xMax]]

# Candidate list: entry_low and entry_mid back to back, entry_high on top of
# them at the group's east end, across a pin channel that entry_low's pins
# face. The corrector stands between the spine and the group, and the east
# passage beside the group carries the downlink queue.
set low        [find_macro RM_IHPSG13_1P_256x64* [lindex $entry_stack 0]]
set mid        [find_macro RM_IHPSG13_1P_256x64* [lindex $entry_stack 1]]
set high       [find_macro RM_IHPSG13_1P_256x32* $entry_upper]
set entry_depth [macro_height $low]
set group_x    [snap_up [expr {$spine_end + $corrector_width}] $site_width]
set group_top  [expr {$middle + (3 * $entry_depth + $entry_channel) / 2}]
set group_end  [expr {$group_x + [macro_width $low]}]
set high_x     [snap_up [expr {$group_end - [macro_width $high]}] $site_width]
set low_y      [expr {$group_top - 2 * $entry_depth - $entry_channel}]

place_macro -macro_name [$high getName] -location [list $high_x [expr {$group_top - $entry_depth}]] \
  -orientation $entry_upper_orient
place_macro -macro_name [$low getName] -location [list $group_x $low_y] -orientation $entry_low_orient
place_macro -macro_name [$mid getName] -location [list $group_x [expr {$low_y - $entry_depth}]] \
  -orientation $entry_mid_orient
foreach inst [list $high $low $mid] {
  $inst setPlacementStatus FIRM
}

set passage [expr {$right - $group_end}]
if {$passage < $east_passage} {
  error "floorplan: east passage [format %.1f $passage] um, at least $east_passage um planned"
}
puts [format "floorplan: spine from x = %.2f um, group from x = %.2f um, east passage %.2f um" \
  [expr {$spine_x - $left}] [expr {$group_x - $left}] $passage]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows stop a halo short of every macro, as in the product outline
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Gaps between macros of a strip take no cells
block_strip_gaps [list $north $south]
