# ------------------------------------------------------------------------------
# region_report.tcl
# Cells, congestion and crossing paths by floorplan region
# ------------------------------------------------------------------------------

# Reads the global-routing database of FLOW_BUILD for FLOW_OUTLINE, the
# stage's congestion report (REGION_CONGESTION may name another) and its
# summary, and writes REGION_REPORT.

proc fail {text} {
  puts stderr "region_report: $text"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {FLOW_BUILD FLOW_OUTLINE REGION_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set report_file $::env(REGION_REPORT)
file delete $report_file

set database   $::env(FLOW_BUILD)/global_route.odb
set summary    $::env(FLOW_BUILD)/global_route/summary.rpt
set congestion $::env(FLOW_BUILD)/global_route_congestion.rpt
if {[info exists ::env(REGION_CONGESTION)]} {
  set congestion $::env(REGION_CONGESTION)
}
foreach file [list $database $summary] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

# Edges over capacity as the stage counted them
set channel [open $summary]
set counts  [regexp -all -inline -line {^gcell edges over adjusted capacity (\d+)$} [read $channel]]
close $channel
if {[llength $counts] != 2} {
  fail "$summary holds no single count of gcell edges over capacity"
}
set stage_edges [lindex $counts 1]

# ------------------------------------------------------------------------------
# Congestion report
# ------------------------------------------------------------------------------

# Each entry gives one gcell edge over capacity in four lines: violation type,
# sources, capacity and usage, and box. Any other line fails.
proc finish_entry {} {
  global entry edges congestion
  if {![dict size $entry]} return
  foreach field {srcs capacity box} {
    if {![dict exists $entry $field]} {
      fail "$congestion: entry of line [dict get $entry line] has no $field line"
    }
  }
  lappend edges $entry
  set entry {}
}

proc entry_field {field value line_number} {
  global entry congestion
  if {![dict size $entry]} {
    fail "$congestion line $line_number: $field outside an entry"
  }
  if {[dict exists $entry $field]} {
    fail "$congestion line $line_number: second $field line in one entry"
  }
  dict set entry $field $value
}

set number {-?[0-9]+(?:\.[0-9]+)?}
set box_pattern "^bbox = \\(($number), ($number)\\) - \\(($number), ($number)\\)(?: on Layer \\S+)?$"

set edges {}
set entry {}
if {[file isfile $congestion]} {
  set channel [open $congestion]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set text [string trim $line]
    if {$text eq ""} continue
    if {[regexp {^violation type: (.+)$} $text -> kind]} {
      finish_entry
      set entry [dict create kind $kind line $line_number]
    } elseif {[regexp {^srcs:(.*)$} $text -> sources]} {
      entry_field srcs [string trim $sources] $line_number
    } elseif {[regexp {^comment: capacity:(\d+) usage:(\d+)(?: (?:congestion|overflow):(-?\d+))?$} $text \
                 -> capacity usage stated]} {
      set overflow [expr {$usage - $capacity}]
      if {$overflow <= 0} {
        fail "$congestion line $line_number: usage $usage within capacity $capacity"
      }
      if {$stated ne "" && $stated != $overflow} {
        fail "$congestion line $line_number: overflow $stated, but usage $usage less capacity $capacity\
          is $overflow"
      }
      entry_field capacity $capacity $line_number
      dict set entry overflow $overflow
    } elseif {[regexp $box_pattern $text -> x0 y0 x1 y1]} {
      if {$x1 <= $x0 || $y1 <= $y0} {
        fail "$congestion line $line_number: empty box"
      }
      entry_field box [list $x0 $y0 $x1 $y1] $line_number
    } else {
      fail "$congestion line $line_number not understood: $line"
    }
  }
  close $channel
  finish_entry
  # The report is the first global route's, before repair; the summary counts
  # what the last incremental route left
  set congestion_note "[llength $edges] edges over capacity in $congestion after the first route,\
    $stage_edges after repair (stage summary)"
} elseif {!$stage_edges} {
  # The router writes the report only where an edge overflows
  set congestion_note "no edge over capacity: stage summary 0, and no congestion report written"
} else {
  fail "no file $congestion, while the stage summary counts $stage_edges edges over capacity"
}

# ------------------------------------------------------------------------------
# Design and timing
# ------------------------------------------------------------------------------

# Libraries, constraints and scenes as the global-route stage has them
set stage_input global_route
set ::clock_tree_built 1
source flow/read_design.tcl

if {[catch {estimate_parasitics -global_routing} message]} {
  puts "region_report: no parasitics from global routes ($message)"
  estimate_parasitics -placement
  set parasitics_note "estimated from the placement, because the global routes could not be read"
} else {
  set parasitics_note "estimated from the global routes"
}

set block [ord::get_db_block]

proc microns_box {rect} {
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { ord::dbu_to_microns $value }
}

# ------------------------------------------------------------------------------
# Regions from the placed macros
# ------------------------------------------------------------------------------

proc macro {pattern} {
  if {[catch {find_macro RM_IHPSG13_1P_* $pattern} inst]} {
    fail "region not found: $inst"
  }
  return $inst
}

proc box {inst} {
  microns_box [$inst getBBox]
}

proc hull {macros} {
  set boxes [lmap inst $macros { box $inst }]
  list [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]] \
       [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]] \
       [tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] \
       [tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]]
}

# Lower (bottom) or upper (top) edge of a row of macros from x0 to x1, as
# {xa xb y} pieces. Where macros overlap in x, the lowest lower edge or the
# highest upper edge counts. A gap inside the row, or one narrower than the
# halo at its ends, takes its neighbours' edges, so that no region reaches
# into it. Beyond that the core edge stands.
proc row_edge {macros side x0 x1 outside} {
  global macro_halo
  set pick   [expr {$side eq "bottom" ? "min" : "max"}]
  set index  [expr {$side eq "bottom" ? 1 : 3}]
  set boxes  [lmap inst $macros { box $inst }]
  lassign [hull $macros] row_x0 - row_x1 -
  set cuts [list $x0 $x1]
  foreach b $boxes {
    foreach x [list [lindex $b 0] [lindex $b 2]] {
      if {$x > $x0 && $x < $x1} {
        lappend cuts $x
      }
    }
  }
  set cuts   [lsort -real -unique $cuts]
  set pieces {}
  foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
    set ys {}
    foreach box $boxes {
      if {[lindex $box 0] < $b && [lindex $box 2] > $a} {
        lappend ys [lindex $box $index]
      }
    }
    if {![llength $ys] && $a >= $row_x0 - $macro_halo && $b <= $row_x1 + $macro_halo} {
      set west [lmap box $boxes { expr {[lindex $box 2] <= $a ? [lindex $box 2] : [continue]} }]
      set east [lmap box $boxes { expr {[lindex $box 0] >= $b ? [lindex $box 0] : [continue]} }]
      foreach box $boxes {
        if {([llength $west] && [lindex $box 2] == [tcl::mathfunc::max {*}$west])
            || ([llength $east] && [lindex $box 0] == [tcl::mathfunc::min {*}$east])} {
          lappend ys [lindex $box $index]
        }
      }
    }
    set y [expr {[llength $ys] ? [tcl::mathfunc::$pick {*}$ys] : $outside}]
    lappend pieces [list $a $b $y]
  }
  return $pieces
}

proc edge_at {pieces x} {
  foreach piece $pieces {
    lassign $piece a b y
    if {$x >= $a && $x <= $b} {
      return $y
    }
  }
}

# Rectangles between a lower and an upper edge over the same span
proc between {lower upper} {
  set cuts {}
  foreach piece [concat $lower $upper] {
    lappend cuts [lindex $piece 0] [lindex $piece 1]
  }
  set cuts  [lsort -real -unique $cuts]
  set rects {}
  foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
    set middle [expr {($a + $b) / 2.0}]
    set y0 [edge_at $lower $middle]
    set y1 [edge_at $upper $middle]
    if {$y1 <= $y0} continue
    set last [lindex $rects end]
    if {[llength $last] && [lindex $last 2] == $a && [lindex $last 1] == $y0 && [lindex $last 3] == $y1} {
      lset rects end 2 $b
    } else {
      lappend rects [list $a $y0 $b $y1]
    }
  }
  return $rects
}

set regions [dict create]
proc region {name rects} {
  global regions
  if {![llength $rects]} {
    fail "region not found: $name has no area between its macros"
  }
  dict set regions $name $rects
}

lassign [ord::get_core_area] left bottom right top
set north [lmap pattern $north_strip { macro $pattern }]
set south [lmap pattern $south_strip { macro $pattern }]

switch $outline {
  compact {
    set spine [list [macro $label_upper] [macro $label_lower]]
    set high  [macro $entry_upper]
    set low   [macro [lindex $entry_stack 0]]
    set stack [list $low [macro [lindex $entry_stack 1]]]
    set group [concat [list $high] $stack]
    lassign [hull $spine] spine_x0 - spine_x1 -
    lassign [hull $group] group_x0 - group_x1 -
    if {!($left < $spine_x0 && $spine_x1 < $group_x0 && $group_x1 < $right)} {
      fail "region not found: label spine at x = $spine_x0 to $spine_x1 um and candidate group at\
        $group_x0 to $group_x1 um are not in that order from the core's west edge"
    }

    region west [between \
      [row_edge $south top $left $spine_x0 $bottom] [row_edge $north bottom $left $spine_x0 $top]]
    region "above spine" [between \
      [row_edge $spine top $spine_x0 $spine_x1 $bottom] [row_edge $north bottom $spine_x0 $spine_x1 $top]]
    region "below spine" [between \
      [row_edge $south top $spine_x0 $spine_x1 $bottom] [row_edge $spine bottom $spine_x0 $spine_x1 $top]]
    region corrector [between \
      [row_edge $south top $spine_x1 $group_x0 $bottom] [row_edge $north bottom $spine_x1 $group_x0 $top]]
    region "above group" [between \
      [row_edge $group top $group_x0 $group_x1 $bottom] [row_edge $north bottom $group_x0 $group_x1 $top]]
    region "below group" [between \
      [row_edge $south top $group_x0 $group_x1 $bottom] [row_edge $stack bottom $group_x0 $group_x1 $top]]

    # Pin channel: under entry_high and over entry_low, to the east passage
    lassign [box $high] high_x0 high_y0 - -
    lassign [box $low] low_x0 - - low_y1
    set channel_x0 [expr {max($high_x0, $low_x0)}]
    if {$high_y0 > $low_y1} {
      region "pin channel" [list [list $channel_x0 $low_y1 $group_x1 $high_y0]]
    } else {
      region "pin channel" {}
    }

    region "east passage" [between \
      [row_edge $south top $group_x1 $right $bottom] [row_edge $north bottom $group_x1 $right $top]]
  }
  product {
    set upper [lmap pattern $spine_upper { macro $pattern }]
    set lower [lmap pattern $spine_lower { macro $pattern }]
    set spine [concat $upper $lower]
    set high  [macro $east_macro]
    lassign [hull $spine] spine_x0 spine_y0 spine_x1 spine_y1
    lassign [box $high] high_x0 - high_x1 -
    if {!($left < $spine_x0 && $spine_x1 < $high_x0 && $high_x1 < $right)} {
      fail "region not found: spine at x = $spine_x0 to $spine_x1 um and entry_high at $high_x0 to\
        $high_x1 um are not in that order from the core's west edge"
    }

    region west [between \
      [row_edge $south top $left $spine_x0 $bottom] [row_edge $north bottom $left $spine_x0 $top]]
    region "above spine" [between \
      [row_edge $spine top $spine_x0 $spine_x1 $bottom] [row_edge $north bottom $spine_x0 $spine_x1 $top]]
    region "below spine" [between \
      [row_edge $south top $spine_x0 $spine_x1 $bottom] [row_edge $spine bottom $spine_x0 $spine_x1 $top]]

    # Spine channel: between the labels and the confidence memories
    set channel_x0 [lindex [box [lindex $upper 0]] 2]
    set channel_x1 [lindex [box [lindex $upper 1]] 0]
    if {$channel_x1 > $channel_x0} {
      region "spine channel" [list [list $channel_x0 $spine_y0 $channel_x1 $spine_y1]]
    } else {
      region "spine channel" {}
    }

    region east [between \
      [row_edge $south top $spine_x1 $right $bottom] [row_edge $north bottom $spine_x1 $right $top]]
  }
  default {
    fail "no regions are defined for the $outline outline"
  }
}
set names [dict keys $regions]

# The regions must not share area
foreach name $names {
  foreach other [lrange $names [expr {[lsearch $names $name] + 1}] end] {
    foreach a [dict get $regions $name] {
      foreach b [dict get $regions $other] {
        if {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
            && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]} {
          fail "regions $name and $other overlap"
        }
      }
    }
  }
}

# Region that holds a point, with each rectangle closed at its west and south
proc region_at {x y} {
  global regions
  dict for {name rects} $regions {
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
    }
  }
  return ""
}

# Regions that a box touches, edges included, for macro pins along a region
proc regions_touched {box} {
  global regions
  lassign $box bx0 by0 bx1 by1
  set touched {}
  dict for {name rects} $regions {
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$bx0 <= $x1 && $bx1 >= $x0 && $by0 <= $y1 && $by1 >= $y0} {
        lappend touched $name
        break
      }
    }
  }
  return $touched
}

# ------------------------------------------------------------------------------
# Free area and standard cells
# ------------------------------------------------------------------------------

# Length of the union of intervals
proc covered {intervals} {
  set length 0.0
  set end    -1e30
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval a b
    if {$b <= $end} continue
    set length [expr {$length + $b - max($a, $end)}]
    set end $b
  }
  return $length
}

# Rows stop a halo short of every macro, so their area inside a region is the
# region less macros and halos. A hard blockage over part of a row's height
# takes its sites.
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [microns_box [$blockage getBBox]]
  }
}

set free       [dict create]
set core_free  0.0
foreach name $names {
  dict set free $name 0.0
}
foreach row [$block getRows] {
  lassign [microns_box [$row getBBox]] row_x0 row_y0 row_x1 row_y1
  set blocked {}
  foreach b $hard {
    lassign $b bx0 by0 bx1 by1
    if {$by0 < $row_y1 && $by1 > $row_y0 && $bx0 < $row_x1 && $bx1 > $row_x0} {
      lappend blocked [list $bx0 $bx1]
    }
  }
  set height [expr {$row_y1 - $row_y0}]
  set clipped [lmap b $blocked {
    list [expr {max([lindex $b 0], $row_x0)}] [expr {min([lindex $b 1], $row_x1)}]
  }]
  set core_free [expr {$core_free + ($row_x1 - $row_x0 - [covered $clipped]) * $height}]
  foreach name $names {
    foreach rect [dict get $regions $name] {
      lassign $rect x0 y0 x1 y1
      set xa [expr {max($x0, $row_x0)}]
      set xb [expr {min($x1, $row_x1)}]
      set ya [expr {max($y0, $row_y0)}]
      set yb [expr {min($y1, $row_y1)}]
      if {$xb <= $xa || $yb <= $ya} continue
      set inside {}
      foreach b $blocked {
        set ba [expr {max([lindex $b 0], $xa)}]
        set bb [expr {min([lindex $b 1], $xb)}]
        if {$bb > $ba} {
          lappend inside [list $ba $bb]
        }
      }
      dict set free $name [expr {[dict get $free $name] + ($xb - $xa - [covered $inside]) * ($yb - $ya)}]
    }
  }
}

# Cells by the centre of their box, without fill; macros apart
set cell_area   [dict create]
set cell_count  [dict create]
foreach name [concat $names [list ""]] {
  dict set cell_area  $name 0.0
  dict set cell_count $name 0
}
set inst_region [dict create]
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
  lassign [microns_box [$inst getBBox]] x0 y0 x1 y1
  set name [region_at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {$name ne ""} {
    dict set inst_region [$inst getId] $name
  }
  dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
  dict incr cell_count $name
}

# ------------------------------------------------------------------------------
# Nets across each region's edge, and pins for the paths
# ------------------------------------------------------------------------------

# A cell's pins stand where the cell does. A macro pin belongs to every region
# that its shape touches, which takes the pin rows along a macro's edge into
# the region they face. Ports lie beyond every region.
set crossing [dict create]
set pins     [dict create]
set passing  [dict create]
foreach name $names {
  dict set crossing $name 0
  dict set pins     $name {}
  dict set passing  $name {}
}

set gcell_x   [[$block getGCellGrid] getGridX]
set half_cell [expr {[ord::dbu_to_microns [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]] / 2}]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set sets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set in [regions_touched [microns_box [$iterm getBBox]]]
    } elseif {[dict exists $inst_region [$inst getId]]} {
      set in [list [dict get $inst_region [$inst getId]]]
    } else {
      set in {}
    }
    lappend sets $in
    if {[llength $in]} {
      set pin [sta::db_to_sta_pin $iterm]
      foreach name $in {
        dict lappend pins $name $pin
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sets {}
  }
  set touched [lsort -unique [concat {*}$sets]]
  foreach name $touched {
    foreach in $sets {
      if {$name ni $in} {
        dict incr crossing $name
        break
      }
    }
  }

  # Global routes through a region with no pin in it. A guide counts where
  # it lies at least half a gcell deep in the region both ways.
  set routed {}
  foreach guide [$net getGuides] {
    lassign [microns_box [$guide getBox]] gx0 gy0 gx1 gy1
    dict for {name rects} $regions {
      if {$name in $routed || $name in $touched} continue
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {min($gx1, $x1) - max($gx0, $x0) >= $half_cell && min($gy1, $y1) - max($gy0, $y0) >= $half_cell} {
          lappend routed $name
          break
        }
      }
    }
  }
  foreach name $routed {
    dict lappend passing $name [sta::db_to_sta_net $net]
  }
}

# Worst setup path at the slow corner through any of the objects
proc worst_path {through} {
  if {![llength $through]} {
    return {}
  }
  set worst {}
  foreach end [find_timing_paths -through $through -scenes slow -path_delay max -group_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
proc line {{text ""}} {
  global lines
  lappend lines $text
}

proc rule {title} {
  line
  line [string repeat - 100]
  line $title
  line [string repeat - 100]
}

proc slack_text {worst} {
  if {![llength $worst]} {
    return none
  }
  format %.3f [lindex $worst 0]
}

proc density {cells free} {
  if {$free <= 0} {
    return "no rows"
  }
  format "%.1f%%" [expr {100 * $cells / $free}]
}

set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set all_cells [tcl::mathop::+ {*}[dict values $cell_area]]
set all_count [tcl::mathop::+ {*}[dict values $cell_count]]
set design_worst [worst_slack -max -scene slow]
set counts [regexp -all -inline -line {^slow +setup wns +(-?[0-9.]+)} [read [set channel [open $summary]]]]
close $channel
set stage_worst "not in the summary"
if {[llength $counts] == 2} {
  set stage_worst [lindex $counts 1]
}

line "Regions of the $outline outline at global routing"
line
line [format "%-12s %s" Database $database]
line [format "%-12s %s" Congestion $congestion_note]
line [format "%-12s %s" Parasitics $parasitics_note]
line [format "%-12s setup at the slow corner (scene slow), worst %.3f ns (stage summary %s ns)" \
  Timing $design_worst $stage_worst]
line [format "%-12s die coordinates in um; a region's extent is the hull of its rectangles" Coordinates]

rule "Core"
line [format "%-28s %12.0f um2  (%.2f x %.2f um)" "Core area" $core_area \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
line [format "%-28s %12.0f um2  (%d cells)" "Standard cells" $all_cells $all_count]
line [format "%-28s %12.0f um2" "Macros" $macro_area]
line [format "%-28s %12.1f %%    (cells and macros over the core)" "Utilization" \
  [expr {100 * ($all_cells + $macro_area) / $core_area}]]
line [format "%-28s %12.0f um2" "Rows less hard blockages" $core_free]

rule "Regions: area free for cells, standard cells by location"
line "Rows stop a halo short of every macro, so the free area is the region's rows less hard"
line "blockages. A cell belongs to the region that holds its centre. Other rows lie in no region."
set format "%-15s %8s %8s %8s %8s %7s %11s %11s %8s %7s"
line [format $format Region x0 y0 x1 y1 Pieces "Free um2" "Cells um2" Density Cells]
set free_sum 0.0
foreach name $names {
  set rects [dict get $regions $name]
  set x0 [tcl::mathfunc::min {*}[lmap r $rects { lindex $r 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap r $rects { lindex $r 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap r $rects { lindex $r 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap r $rects { lindex $r 3 }]]
  set area [dict get $free $name]
  set free_sum [expr {$free_sum + $area}]
  line [format $format $name [format %.2f $x0] [format %.2f $y0] [format %.2f $x1] [format %.2f $y1] \
    [llength $rects] [format %.0f $area] [format %.0f [dict get $cell_area $name]] \
    [density [dict get $cell_area $name] $area] [dict get $cell_count $name]]
}
set rest [expr {max($core_free - $free_sum, 0.0)}]
line [format $format "other rows" "" "" "" "" "" [format %.0f $rest] [format %.0f [dict get $cell_area ""]] \
  [density [dict get $cell_area ""] $rest] [dict get $cell_count ""]]

rule "Channels: gcell edges over capacity, by the centre of each edge's box"
set format "%-15s %7s %14s %14s   %s"
line [format $format Region Edges "Worst tracks" "Total tracks" "Worst edge box"]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set by_region [dict create]
foreach edge $edges {
  lassign [dict get $edge box] x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    fail "$congestion: box of the entry of line [dict get $edge line] lies outside the die"
  }
  dict lappend by_region [region_at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $edge
}
foreach name [concat $names [list ""]] {
  set list  {}
  if {[dict exists $by_region $name]} {
    set list [dict get $by_region $name]
  }
  set worst {}
  set total 0
  foreach edge $list {
    incr total [dict get $edge overflow]
    if {![llength $worst] || [dict get $edge overflow] > [dict get $worst overflow]} {
      set worst $edge
    }
  }
  set most  0
  set where ""
  if {[llength $worst]} {
    set most  [dict get $worst overflow]
    set where "([join [dict get $worst box] {, }])"
  }
  line [format $format [expr {$name eq "" ? "outside regions" : $name}] [llength $list] $most $total $where]
}

rule "Crossing paths: worst setup slack (ns) at the slow corner, nets across the region's edge"
line "Cell paths pass a pin of a cell in the region or a macro pin on its edge. Nets across the"
line "edge, signal and clock, have a pin inside and one beyond. Passing nets have global routes"
line "through the region and no pin inside, and passing paths go through those nets."
set format "%-15s %11s %12s %12s %13s"
line [format $format Region "Cell paths" "Nets across" "Nets passing" "Passing paths"]
set worst_paths [dict create]
foreach name $names {
  set worst [worst_path [dict get $pins $name]]
  set route [worst_path [dict get $passing $name]]
  dict set worst_paths $name $worst
  line [format $format $name [slack_text $worst] [dict get $crossing $name] \
    [llength [dict get $passing $name]] [slack_text $route]]
}

rule "Worst cell path of each region at the slow corner"
set format "%-15s %8s   %s"
line [format $format Region Slack "Startpoint -> endpoint"]
foreach name $names {
  set worst [dict get $worst_paths $name]
  if {[llength $worst]} {
    line [format $format $name [format %.3f [lindex $worst 0]] "[lindex $worst 1] -> [lindex $worst 2]"]
  } else {
    line [format $format $name none "no cell or macro pin in the region"]
  }
}

set text [join $lines \n]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel $text
close $channel
puts $text
