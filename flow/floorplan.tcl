# ------------------------------------------------------------------------------
# floorplan.tcl
# Core outline, macro rows, keep-outs, pins and tracks
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/queries.tcl

set build $::env(FLOW_BUILD)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design orr

# The centroid update adders' difference nets carry the step operand. Repair
# leaves them as synthesis kept them, so that a later step select finds them
# by name.
set step_nets [get_nets u_cluster.g_candidate*.u_step_*.difference*]
if {![llength $step_nets]} {
  error "floorplan: no difference net of the centroid update adders"
}

# A sign net may reach more loads than the fanout limit, which repair cannot
# mend on a kept net. The loads of the step bits that stay on the sign in the
# late change (bits 12 and 13) then go behind a buffer of their own, which the
# change leaves in place.
set block [ord::get_db_block]
set fanout_limit 8
source flow/eco_queries.tcl
source flow/eco_step_pins.tcl
set moved [concat {*}[dict values $moved_loads]]
set sign_buffers 0
foreach net [$block getNets] {
  if {![regexp {u_step_[iq]\.difference} [$net getName]]} continue
  set loads [sinks $net]
  if {[llength $loads] <= $fanout_limit} continue
  set staying [lmap iterm $loads { expr {$iterm in $moved ? [continue] : $iterm} }]
  if {[llength $loads] - [llength $staying] + 1 > $fanout_limit || [llength $staying] < 2} {
    error "floorplan: [$net getName] has [llength $loads] loads, [llength $staying] of them on unchanged step bits"
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap pin $staying { sta::db_to_sta_pin $pin }] \
    -buffer_name sign_buffer -net_name sign_load
  incr sign_buffers
}
puts "floorplan: $sign_buffers sign nets over the fanout limit split"

set_dont_touch $step_nets
if {$sign_buffers} {
  set_dont_touch [get_cells sign_buffer*]
}

read_sdc $func_sdc
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

initialize_floorplan -site $site \
  -rows $core_rows -sites $core_sites \
  -core_space [list $margin_y $margin_y $margin_x $margin_x]

# Tracks on the cells' grid: 0.48 um columns and 0.42 um rows on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Signals on Metal2 to Metal5; Metal1 holds the rails and the cells' pins
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Core corners in microns
set core   [ord::get_core_area]
set left   [lindex $core 0]
set bottom [lindex $core 1]
set right  [lindex $core 2]
set top    [lindex $core 3]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc macro_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# Places a row of macros from west to east, each a channel from the last
proc place_row {patterns x y orient channel} {
  global site_width
  set placed {}
  foreach pattern $patterns {
    set inst [find_macro RM_IHPSG13_1P_* $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    lappend placed $inst
    set x [snap_up [expr {$x + [macro_width $inst] + $channel}] $site_width]
  }
  return $placed
}

# Blocks the gap between each pair of neighbours in a strip of macros
proc block_strip_gaps {strips} {
  foreach strip $strips {
    foreach west_macro [lrange $strip 0 end-1] east_macro [lrange $strip 1 end] {
      set box_west [$west_macro getBBox]
      set box_east [$east_macro getBBox]
      if {[$box_east xMin] > [$box_west xMax]} {
        create_blockage -region [list \
          [ord::dbu_to_microns [$box_west xMax]] [ord::dbu_to_microns [$box_west yMin]] \
          [ord::dbu_to_microns [$box_east xMin]] [ord::dbu_to_microns [$box_west yMax]]]
      }
    }
  }
}

proc microns_box {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# Rows, keep-outs and blockages of the outline, which also set the core's
# mid-height for the pins
source flow/floorplan_$outline.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Places groups of ports along an edge from north to south, centred on y
proc place_edge {groups x center pitch} {
  global pin_layer group_gap
  set count 0
  foreach group $groups {
    incr count [llength [find_ports $group]]
  }
  set length [expr {($count - 1) * $pitch + ([llength $groups] - 1) * $group_gap}]
  set y [expr {$center + $length / 2}]
  foreach group $groups {
    foreach bterm [find_ports $group] {
      place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x $y] \
        -force_to_die_boundary
      set y [expr {$y - $pitch}]
    }
    set y [expr {$y - $group_gap + $pitch}]
  }
}

set die [ord::get_die_area]

# West edge, north to south: ring, scan, clocks and resets, samples
set west_groups {
  {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
  {scan_en test_mode scan_in[*] scan_out[*]}
  {clk rst_n}
  {sample_valid sample_i[*] sample_q[*]}
}
place_edge $west_groups [lindex $die 0] $middle $west_pin_pitch

# East edge, north to south: each part of the data bus faces the candidate
# SRAM that holds it (bits 63:0 north, 159:128 mid-height, 127:64 south), and
# the handshake sits in the middle.
proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set east_groups [list \
  [bits downlink_data 0 63] \
  [concat {downlink_valid downlink_ready} [bits downlink_data 128 159]] \
  [bits downlink_data 64 127]]
place_edge $east_groups [lindex $die 2] $middle $east_pin_pitch

write_db $build/floorplan.odb
