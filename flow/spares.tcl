# ------------------------------------------------------------------------------
# spares.tcl
# Spare cells for metal-only changes, inputs tied low
# ------------------------------------------------------------------------------

set stage_input global_place
source flow/read_design.tcl
source flow/eco_queries.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set fanout_limit 8

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Every spare is named spare_<group>_<type>_<index>, which later stages and
# the late change find them by
set spares {}
proc add_spare {group master point} {
  global db block spares
  set type  [string map {sg13g2_ ""} $master]
  set index [llength [lsearch -all -glob $spares "spare_${group}_${type}_*"]]
  set name  spare_${group}_${type}_$index
  set cell  [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  lassign $point x y
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend spares $name
  return $inst
}

# Points in a row around a centre, the given pitch apart, for cells that
# share a place
proc spread {centre count pitch} {
  lassign $centre x y
  set points {}
  for {set k 0} {$k < $count} {incr k} {
    set step [expr {($k + 1) / 2 * ($k % 2 ? 1 : -1)}]
    lappend points [list [expr {$x + $step * $pitch}] $y]
  }
  return $points
}

set pitch [ord::microns_to_dbu 6.0]
set row   [ord::microns_to_dbu $row_height]

# ------------------------------------------------------------------------------
# Nets the flip-flops join
# ------------------------------------------------------------------------------

# Change set: the clustering engine's gated clock and the centroid registers'
# reset and scan flip-flop
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_cluster.* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "spares: [llength $gates] clock gates in u_cluster, one expected"
}
set gated_clock [[[lindex $gates 0] findITerm GCLK] getNet]

set masters {}
set centroid_resets {}
foreach inst [$block getInsts] {
  if {[string match u_cluster.centroid_* [plain_name [$inst getName]]] && [is_register $inst]} {
    dict incr masters [master_name $inst]
    dict incr centroid_resets [[$inst findITerm RESET_B] getNet]
  }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
set cluster_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $centroid_resets] 0]
foreach pin {D SCD SCE RESET_B CLK Q} {
  if {[[$db findMaster $flop_master] findMTerm $pin] eq "NULL"} {
    error "spares: the centroid registers' $flop_master has no pin $pin"
  }
}

# Islands: the clk port's net, and the reset that most of its flip-flops take
set free_clock [[$block findBTerm clk] getNet]
set core_resets {}
foreach iterm [$free_clock getITerms] {
  set reset [[$iterm getInst] findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    dict incr core_resets [$reset getNet]
  }
}
set core_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $core_resets] 0]

set scan_enable [[$block findBTerm scan_en] getNet]

# A spare flip-flop holds 0: reset low, data tied low. Its scan input reads its
# own output until the chains are stitched, as scan.tcl leaves every other.
set spare_flops {}
proc join_flop {flop clock reset} {
  global block scan_enable spare_flops
  [$flop findITerm CLK] connect $clock
  [$flop findITerm RESET_B] connect $reset
  [$flop findITerm SCE] connect $scan_enable
  set output [odb::dbNet_create $block "[$flop getName].q"]
  [$flop findITerm Q] connect $output
  [$flop findITerm SCD] connect $output
  lappend spare_flops $flop
}

# ------------------------------------------------------------------------------
# Change set among the update adders
# ------------------------------------------------------------------------------

# The adders are found by their kept difference nets. Step bit k reads
# difference bit k + 4 in the base and k + 2 in the late change, capped at the
# sign, bit 14; bits 0 to 11 change. Each step select goes where the loads of
# its bit's difference net sit.
set sign_bit     14
set changed_bits 12

set kept [dict create]
foreach net [$block getNets] {
  if {[regexp {^u_cluster\.g_candidate\[(\d+)\]\.u_step_([iq])\.difference\[(\d+)\]$} \
         [plain_name [$net getName]] -> candidate part bit]} {
    dict set kept [list $candidate $part] $bit $net
  }
}
if {[dict size $kept] != 8} {
  error "spares: [dict size $kept] update adders with kept difference nets, 8 expected"
}

set adder_points {}
dict for {adder bits} $kept {
  set bit_points {}
  for {set bit 0} {$bit < $changed_bits} {incr bit} {
    set source [expr {min($bit + 4, $sign_bit)}]
    if {![dict exists $bits $source]} {
      error "spares: adder $adder has no kept difference bit $source"
    }
    set points [lmap iterm [sinks [dict get $bits $source]] { pin_point $iterm }]
    lappend bit_points [mean_point $points]
  }

  # One select per changed bit, one more beside every second bit, stacked a
  # row above and below where bits share a place
  set index 0
  foreach point $bit_points {
    add_spare change sg13g2_mux2_1 $point
    if {$index % 2 == 0 && $index / 2 < $selects_per_adder - $changed_bits} {
      add_spare change sg13g2_mux2_1 [list [lindex $point 0] [expr {[lindex $point 1] + $row}]]
    }
    incr index
  }
  lappend adder_points [mean_point $bit_points]
}

# Buffers of the select tree spread over the adders
set buffers [dict get $change_set sg13g2_buf_4]
for {set k 0} {$k < $buffers} {incr k} {
  set point [lindex $adder_points [expr {$k % [llength $adder_points]}]]
  add_spare change sg13g2_buf_4 [list [expr {[lindex $point 0] + ($k / 8 - 1) * $pitch}] \
                                      [expr {[lindex $point 1] - $row}]]
}

# Count flip-flops, its logic and the delay cells at the middle of the adders,
# row by row
set centre  [mean_point $adder_points]
set logic   {}
dict for {master count} $change_set {
  if {$master in {sg13g2_mux2_1 sg13g2_buf_4}} continue
  lappend logic {*}[lrepeat $count $master]
}
lassign $change_set_delays delay_master delay_count
lappend logic {*}[lrepeat $delay_count $delay_master]

set flop_pitch [ord::microns_to_dbu 20.0]
for {set k 0} {$k < $change_set_flops} {incr k 5} {
  set y [expr {[lindex $centre 1] + ($k / 5 ? 3 : -3) * $row}]
  foreach point [spread [list [lindex $centre 0] $y] [expr {min(5, $change_set_flops - $k)}] $flop_pitch] {
    join_flop [add_spare change $flop_master $point] $gated_clock $cluster_reset
  }
}
set per_row 12
for {set k 0} {$k < [llength $logic]} {incr k $per_row} {
  set line [expr {$k / $per_row + 1}]
  set y    [expr {[lindex $centre 1] + ($line % 2 ? 1 : -1) * (($line + 1) / 2) * $row}]
  set group [lrange $logic $k [expr {$k + $per_row - 1}]]
  foreach master $group point [spread [list [lindex $centre 0] $y] [llength $group] $pitch] {
    add_spare change $master $point
  }
}

# ------------------------------------------------------------------------------
# Islands on a grid
# ------------------------------------------------------------------------------

# A grid point takes an island where a row runs under it and no macro,
# keep-out or blockage lies within half a pitch along the row
set core   [$block getCoreArea]
set step   [ord::microns_to_dbu $island_pitch]
set clear  [ord::microns_to_dbu 30.0]
set boxes  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}

proc near_box {x y boxes margin} {
  foreach box $boxes {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

proc on_row {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set island_cells {}
dict for {master count} $island_mix {
  lappend island_cells {*}[lrepeat $count $master]
}

set islands 0
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {![on_row $x $y] || [near_box $x $y $boxes $clear]} continue
    set group island$islands
    foreach master $island_cells point [spread [list $x $y] [llength $island_cells] $pitch] {
      add_spare $group $master $point
    }
    join_flop [add_spare $group $flop_master [list $x [expr {$y + $row}]]] $free_clock $core_reset
    incr islands
  }
}

# ------------------------------------------------------------------------------
# Tie-offs
# ------------------------------------------------------------------------------

# Input pins of the spares by place, a tie cell for each group of the fanout
# limit at the group's middle
set open_inputs {}
foreach name $spares {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
    lappend open_inputs $iterm
  }
}

set ties 0
foreach group [group_pins $open_inputs $fanout_limit] {
  set net [odb::dbNet_create $block spare_tie_$ties]
  foreach iterm $group {
    $iterm connect $net
  }
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_tie_cell_$ties]
  [$tie findITerm $spare_tie_pin] connect $net
  lassign [mean_point [lmap iterm $group { pin_point $iterm }]] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  incr ties
}

# ------------------------------------------------------------------------------
# Legal sites, fixed
# ------------------------------------------------------------------------------

# The spares and their ties take the free site nearest their point and are
# fixed there, so that the whole design is placed again around them
# (replace.tcl) and the update loop is planned with them in place.
set site_dbu [ord::microns_to_dbu $site_width]
set rows [lsort -integer -index 0 [lmap site_row [$block getRows] {
  set box [$site_row getBBox]
  list [$box yMin] [$box xMin] [$box xMax] [$site_row getOrient]
}]]
set row_ys [lsort -integer -unique [lmap site_row $rows { lindex $site_row 0 }]]

array set taken {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach y $row_ys {
    if {$y + $row > [$box yMin] && $y < [$box yMax]} {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

proc site_free {y x1 x2} {
  global taken
  if {![info exists taken($y)]} {
    return 1
  }
  foreach span $taken($y) {
    if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
      return 0
    }
  }
  return 1
}

proc fix_on_site {inst} {
  global rows row_ys row site_dbu taken
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set nearest [lindex [lsort -integer -index 1 [lmap row_y $row_ys { list $row_y [expr {abs($row_y - $y)}] }]] 0 0]
  set first [lsearch -exact $row_ys $nearest]
  set best ""
  for {set reach 0} {$reach < 100} {incr reach} {
    if {$best ne "" && $reach * $row > [lindex $best 0]} break
    foreach index [lsort -unique [list [expr {$first - $reach}] [expr {$first + $reach}]]] {
      if {$index < 0 || $index >= [llength $row_ys]} continue
      set row_y [lindex $row_ys $index]
      foreach candidate $rows {
        lassign $candidate cy x_min x_max orient
        if {$cy != $row_y || $x_max - $x_min < $width} continue
        set site_x [expr {$x_min + round(double(min(max($x, $x_min), $x_max - $width) - $x_min) / $site_dbu) * $site_dbu}]
        for {set step 0} {$step < 400} {incr step} {
          set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $site_dbu}]
          set left [expr {$site_x + $offset}]
          if {$left < $x_min || $left + $width > $x_max} continue
          if {[site_free $row_y $left [expr {$left + $width}]]} {
            set cost [expr {abs($left - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $left $row_y $orient]
            }
            break
          }
        }
      }
    }
  }
  if {$best ne ""} {
    lassign $best cost left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    lappend taken($row_y) [list $left [expr {$left + $width}]]
    return $cost
  }
  error "spares: no free site near [$inst getName]"
}

set moved {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set distance [fix_on_site $inst]
    lappend moved $distance
    if {$distance > [ord::microns_to_dbu 20.0]} {
      puts [format "spares: %s moved %.2f um to a free site" [$inst getName] [ord::dbu_to_microns $distance]]
    }
  }
}
set moved [lsort -integer $moved]
puts [format "spares: %d cells fixed on sites, moved a median %.2f um, at most %.2f um" [llength $moved] \
  [ord::dbu_to_microns [lindex $moved [expr {[llength $moved] / 2}]]] [ord::dbu_to_microns [lindex $moved end]]]

# Combinational spares are held from here on. The flip-flops stay free until
# the clock tree has taken them, because the tree builder stops on a held sink.
foreach name $spares {
  set inst [$block findInst $name]
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}

global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set counts [dict create]
set areas  [dict create]
foreach name $spares {
  set inst  [$block findInst $name]
  set group [expr {[string match spare_change_* $name] ? "change" : "island"}]
  set key   [list $group [master_name $inst]]
  if {![dict exists $areas $key]} {
    dict set areas $key 0.0
  }
  dict incr counts $key
  dict set areas $key [expr {[dict get $areas $key] + [area_of $inst]}]
}
set report [open $build/spares.rpt w]
puts $report [format "%-8s %-22s %6s %10s" group cell count area_um2]
set total 0.0
dict for {key count} $counts {
  lassign $key group master
  set total [expr {$total + [dict get $areas $key]}]
  puts $report [format "%-8s %-22s %6d %10.1f" $group $master $count [dict get $areas $key]]
}
set tie_area [expr {$ties * [area_of [$block findInst spare_tie_cell_0]]}]
puts $report [format "%-8s %-22s %6d %10.1f" tie $spare_tie_cell $ties $tie_area]
puts $report [format "spare cells %d, %.1f um2; tie cells %d, %.1f um2; total %.1f um2" \
  [llength $spares] $total $ties $tie_area [expr {$total + $tie_area}]]
puts $report "islands $islands, pitch $island_pitch um; spare flip-flops [llength $spare_flops] of $flop_master"
puts $report "change set flip-flops on [$gated_clock getName], reset [$cluster_reset getName]"
puts $report "island flip-flops on [$free_clock getName], reset [$core_reset getName]"
close $report

write_db $build/spares.odb
