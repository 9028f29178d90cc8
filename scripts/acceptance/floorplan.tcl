# ------------------------------------------------------------------------------
# floorplan.tcl
# Four orr copies placed from the block's LEF
# ------------------------------------------------------------------------------

source flow/settings.tcl

set views $::env(VIEWS)
set work  $::env(ACCEPTANCE_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $views/orr.lef
read_verilog scripts/acceptance/acceptance_top.v
link_design acceptance_top

# ------------------------------------------------------------------------------
# Die: two columns and two rows of copies
# ------------------------------------------------------------------------------

# Every copy keeps its orientation, so that samples and the ring enter from the
# west and the downlink leaves to the east, as the block's edges expect. The
# channels leave room for the east column's sample and ring buses and the west
# column's downlink.
set master [[ord::get_db] findMaster orr]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# The chip's floorplan is planned on the outline frozen with the RTL
set faults 0
lassign $::env(PLANNED_OUTLINE) planned_width planned_height
if {abs($width - $planned_width) > 0.005 || abs($height - $planned_height) > 0.005} {
  puts [format "FAIL  outline %.2f x %.2f um, planned %.2f x %.2f um" $width $height $planned_width $planned_height]
  incr faults
}

# Channels and margins in whole sites and rows
set channel_x  [expr {210 * $site_width}]
set channel_y  [expr {27 * $row_height}]
set margin_x   [expr {105 * $site_width}]
set margin_y   [expr {14 * $row_height}]
set die_width  [expr {2 * $width + $channel_x + 2 * $margin_x}]
set die_height [expr {2 * $height + $channel_y + 2 * $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site $site

# ------------------------------------------------------------------------------
# Copies, beam 0 at the south-west, then east and north
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach copy {0 1 2 3} {
  set column [expr {$copy % 2}]
  set row    [expr {$copy / 2}]
  set x      [expr {$margin_x + $column * ($width + $channel_x)}]
  set y      [expr {$margin_y + $row * ($height + $channel_y)}]
  set inst   [$block findInst u_beam$copy]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Placement held to the die
# ------------------------------------------------------------------------------

set die    [$block getDieArea]
set boxes  {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "FAIL  [$inst getName] not placed"
    incr faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL  [$inst getName] outside the die"
    incr faults
  }
  foreach {other xMin yMin xMax yMax} $boxes {
    if {[$box xMin] < $xMax && [$box xMax] > $xMin && [$box yMin] < $yMax && [$box yMax] > $yMin} {
      puts "FAIL  [$inst getName] overlaps $other"
      incr faults
    }
  }
  lappend boxes [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  puts [format "placed %-8s at %9.2f %9.2f um, %s" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

if {[llength [$block getInsts]] != 4} {
  puts "FAIL  [llength [$block getInsts]] copies, 4 expected"
  incr faults
}

write_db  $work/floorplan.odb
write_def $work/floorplan.def

if {$faults} {
  puts "FAIL  floorplan: $faults faults"
  exit 1
}
puts [format "PASS  floorplan: 4 copies on a die of %.2f x %.2f um" $die_width $die_height]
