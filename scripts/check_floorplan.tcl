# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------------------

# Reads CHECK_DB, a database or DEF from scan stitching onwards. CHECK_SIDES
# may replace expected pin sides, as "group side ..." pairs.

source flow/settings.tcl
source flow/queries.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
set from_def [expr {[file extension $::env(CHECK_DB)] eq ".def"}]
if {$from_def} {
  foreach lef [concat [list $tech_lef $cell_lef] $sram_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
read_sdc -mode func $func_sdc
define_scene slow -mode func -liberty $slow_libs

set block [ord::get_db_block]
set misses 0

proc judge {ok text} {
  global misses
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# A DEF carries no core outline, and its rows stop short of the macros at
# the core edges, so the core is the die less the settings' margins there.
set die [$block getDieArea]
if {$from_def} {
  set width  [expr {[microns [$die dx]] - 2 * $margin_x}]
  set height [expr {[microns [$die dy]] - 2 * $margin_y}]
} else {
  set core   [$block getCoreArea]
  set width  [microns [$core dx]]
  set height [microns [$core dy]]
}
judge [expr {abs($width - $core_width) < 0.01 && abs($height - $core_height) < 0.01}] \
  [format "core %.2f x %.2f um, settings %.2f x %.2f um" $width $height $core_width $core_height]

# The outline is the die, about 3:2, within the outline's own range
lassign $aspect_range aspect_low aspect_high
set die_aspect [expr {[$die dx] / double([$die dy])}]
judge [expr {$die_aspect >= $aspect_low && $die_aspect <= $aspect_high}] \
  [format "%s outline %.2f x %.2f um, aspect %.3f, %.2f to %.2f" $outline \
    [microns [$die dx]] [microns [$die dy]] $die_aspect $aspect_low $aspect_high]

# Cells without fill and decap cells, which are spacers
set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

# Signal and clock nets with wires; none before detailed routing
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# Utilization is cells and macros over the core, within a point of the
# outline's own target once routed: 52% for the product, 65% for the compact
# derivative. Before routing the repair and hold cells are still to come, so
# only the upper bound holds.
set target [dict get {product 0.52 compact 0.65} $outline]
set used   [expr {($cell_area + $macro_area) / ($width * $height)}]
set lower  [expr {$routed ? $target - 0.01 : 0.0}]
set upper  [expr {$target + 0.01}]
judge [expr {$used >= $lower && $used <= $upper && $utilization == $target}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), %s %.0f%%, settings %.0f%%" \
    [expr {100 * $used}] $cell_area $macro_area \
    [expr {$routed ? [format "%.0f%% to" [expr {100 * $lower}]] : "at most"}] [expr {100 * $upper}] \
    [expr {100 * $utilization}]]
judge [expr {abs($macro_area - $macro_area_um2) < 1}] \
  [format "macro area %.0f um2, settings %.0f um2" $macro_area $macro_area_um2]

# ------------------------------------------------------------------------------
# Macros: count, orientation and the side their pins face
# ------------------------------------------------------------------------------

judge [expr {[llength $macros] == 13}] "[llength $macros] macros, 13 planned"

# Side of the macro that its signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin [[$inst findITerm A_CLK] getBBox]
  expr {([$pin yMin] + [$pin yMax]) / 2 > $middle ? "north" : "south"}
}

foreach {patterns orient facing} $macro_plan {
  foreach pattern $patterns {
    set inst [find_macro RM_IHPSG13_1P_* $pattern]
    judge [expr {[$inst getOrient] eq $orient && [pin_side $inst] eq $facing}] \
      "[$inst getName] [$inst getOrient] pins [pin_side $inst], planned $orient pins $facing"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs: rows, channels and cells clear of the macros
# ------------------------------------------------------------------------------

proc overlap {box other margin} {
  expr {[$box xMax] > [$other xMin] - $margin && [$box xMin] < [$other xMax] + $margin
        && [$box yMax] > [$other yMin] - $margin && [$box yMin] < [$other yMax] + $margin}
}

set halo  [ord::microns_to_dbu $macro_halo]
set close 0
foreach row [$block getRows] {
  foreach macro $macros {
    if {[overlap [$row getBBox] [$macro getBBox] [expr {$halo - 1}]]} {
      incr close
    }
  }
}
judge [expr {$close == 0}] "$close rows within $macro_halo um of a macro"

# Each gap between macros of a strip, and the spine's channel, is blocked
set gaps {}
foreach patterns [list $north_strip $south_strip] {
  set strip [lmap pattern $patterns { find_macro RM_IHPSG13_1P_* $pattern }]
  foreach west [lrange $strip 0 end-1] east [lrange $strip 1 end] {
    if {[[$east getBBox] xMin] <= [[$west getBBox] xMax]} continue
    lappend gaps [list [[$west getBBox] xMax] [[$east getBBox] xMin] [[$west getBBox] yMin] [[$west getBBox] yMax]]
  }
}
if {$outline eq "product"} {
  set label [find_macro RM_IHPSG13_1P_* [lindex $spine_upper 0]]
  set lower [find_macro RM_IHPSG13_1P_* [lindex $spine_lower 1]]
  lappend gaps [list [[$label getBBox] xMax] [[$lower getBBox] xMin] [[$lower getBBox] yMin] [[$label getBBox] yMax]]
}
set open 0
foreach gap $gaps {
  lassign $gap x0 x1 y0 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1
        && ![$blockage isSoft]} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open
  }
}
judge [expr {$open == 0}] "[expr {[llength $gaps] - $open}] of [llength $gaps] macro channels blocked to cells"

# Cells are judged once they stand in rows; a global placement overlaps rows.
set legal   1
set inside  0
set example ""
set rows_y  [lsort -unique [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
foreach inst $cells {
  if {[lindex [$inst getLocation] 1] ni $rows_y} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach inst $cells {
    foreach macro $macros {
      if {[overlap [$inst getBBox] [$macro getBBox] [expr {$halo - 1}]]} {
        incr inside
        set example "([$inst getName] by [$macro getName])"
      }
    }
  }
  judge [expr {$inside == 0}] "$inside cells within $macro_halo um of a macro $example"
} else {
  puts "note  cells not yet in rows: rows and channels judged, not each cell"
}

# ------------------------------------------------------------------------------
# Pins: sides
# ------------------------------------------------------------------------------

set sides [dict create \
  samples  {west {sample_valid sample_i[*] sample_q[*]}} \
  ring     {west {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}} \
  clocks   {west {clk ring_clk rst_n ring_rst_n}} \
  scan     {west {scan_en test_mode scan_in[*] scan_out[*]}} \
  downlink {east {downlink_valid downlink_ready downlink_data[*]}}]
if {[info exists ::env(CHECK_SIDES)]} {
  foreach {group side} $::env(CHECK_SIDES) {
    dict set sides $group [list $side [lindex [dict get $sides $group] 1]]
  }
}

proc pin_box {bterm} {
  lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set pin [pin_box $bterm]
  expr {[$pin xMin] <= [$die xMin] ? "west"
      : [$pin xMax] >= [$die xMax] ? "east"
      : [$pin yMin] <= [$die yMin] ? "south"
      : [$pin yMax] >= [$die yMax] ? "north" : "inside"}
}

foreach group [dict keys $sides] {
  lassign [dict get $sides $group] side patterns
  set wrong {}
  foreach bterm [find_ports $patterns] {
    set edge [pin_edge $bterm]
    if {$edge ne $side} {
      lappend wrong "[$bterm getName] $edge"
    }
  }
  judge [expr {![llength $wrong]}] "$group pins on the $side edge [lrange $wrong 0 3]"
}

# ------------------------------------------------------------------------------
# Pins: order from north to south
# ------------------------------------------------------------------------------

# Order of the floorplan document, section 4, each bus with bit 0 northmost
proc bit_names {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set west_order {
  ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]
  scan_en test_mode scan_in[*] scan_out[*]
  clk rst_n
  sample_valid sample_i[*] sample_q[*]
}
set orders [dict create \
  west [lmap bterm [find_ports $west_order] { $bterm getName }] \
  east [concat [bit_names downlink_data 0 63] {downlink_valid downlink_ready} \
          [bit_names downlink_data 128 159] [bit_names downlink_data 64 127]]]

foreach side {west east} {
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [pin_edge $bterm] eq $side} {
      set box [pin_box $bterm]
      lappend placed [list [$bterm getName] [expr {[$box yMin] + [$box yMax]}]]
    }
  }
  set placed [lsort -integer -decreasing -index 1 $placed]
  set names  [lmap pin $placed { lindex $pin 0 }]
  set shared [expr {[llength $placed] - [llength [lsort -unique -index 1 $placed]]}]
  set wanted [dict get $orders $side]
  set first  -1
  for {set index 0} {$index < max([llength $names], [llength $wanted])} {incr index} {
    if {[lindex $names $index] ne [lindex $wanted $index]} {
      set first $index
      break
    }
  }
  set text "[llength $names] $side pins"
  if {$first < 0} {
    append text " in the documented order"
  } else {
    append text ", place $first holds [lindex $names $first] where the floorplan document has [lindex $wanted $first]"
  }
  if {$shared} {
    append text ", $shared on a place already taken"
  }
  judge [expr {$first < 0 && !$shared}] "$text"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Routed wires where there are any, else the router's setting in the database
set limit [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
if {$routed} {
  set shape [odb::dbShape]
  set walk  [odb::dbWireShapeItr]
  set high  {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $walk begin [$net getWire]
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via   [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName] [$layer getName]"
        break
      }
    }
  }
  judge [expr {![llength $high]}] \
    "[llength $high] of $routed routed signal nets above Metal5 [lrange $high 0 3]"
} else {
  set top  [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
  set name [expr {$top eq "NULL" ? "no layer (a DEF holds none)" : [$top getName]}]
  judge [expr {$name eq $top_layer && $name eq "Metal5"}] \
    "nothing routed, signal routing set up to $name, limit Metal5"
}

set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend high [$net getName]
      }
    }
  }
}
judge [expr {![llength $high]}] "no supply wire on TopMetal2 [lsort -unique $high]"

foreach supply {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  judge [expr {[lsort -unique $layers] eq "TopMetal1"}] "$supply pins on [lsort -unique $layers]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set domain [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# Scan inputs and ports that a net reaches, through buffers, inverters and the
# delay cells of hold repair
proc scan_loads {net} {
  set flops {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend flops $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lassign [scan_loads [[$inst getFirstOutput] getNet]] more_flops more_ports
      lappend flops {*}$more_flops
      lappend ports {*}$more_ports
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  return [list $flops $ports]
}

# Follows a chain from its scan input to the ports that its last flip-flop drives
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] != 1} {
      return [list $chain $ports]
    }
    set flop [lindex $flops 0]
    if {$flop in $chain} {
      return [list $chain loop]
    }
    lappend chain $flop
    set net [[$flop findITerm Q] getNet]
  }
}

set chains   [expr {$core_chains + $ring_chains}]
set on_chain 0
for {set index 0} {$index < $chains} {incr index} {
  lassign [trace_chain $index] flops ends
  set clocks [lsort -unique [lmap flop $flops {
    expr {[dict exists $domain [$flop getName]] ? [dict get $domain [$flop getName]] : "none"}
  }]]
  set wanted [expr {$index < $core_chains ? "clk" : "ring_clk"}]
  judge [expr {"scan_out\[$index\]" in $ends && $clocks eq $wanted && [llength $flops]}] \
    "chain $index: [llength $flops] flip-flops on $clocks to $ends, planned $wanted"
  incr on_chain [llength $flops]
}
set flop_count [llength [find_flops]]
judge [expr {$on_chain == $flop_count}] "$on_chain of $flop_count flip-flops on $chains chains"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
  puts "FAIL  $misses targets missed"
  exit 1
}
puts "PASS  all floorplan and scan targets met"
