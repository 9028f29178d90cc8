# ------------------------------------------------------------------------------
# cts.tcl
# Clock trees, then setup and hold repair at both corners
# ------------------------------------------------------------------------------

set stage_input detailed_place
source flow/read_design.tcl

set block [ord::get_db_block]

foreach lib $fast_libs {
  read_liberty $lib
}
define_scene fast -mode func -liberty $fast_libs

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Leaves drive at most the library's fanout limit, over at most the span that
# eight flip-flops take between the strips. The skew bound keeps the tree from
# spending skew on timing, so that port registers stay near the mean arrival.
clock_tree_synthesis \
  -root_buf                     $clock_root_cell \
  -buf_list                     $clock_cells \
  -sink_clustering_size         $clock_leaf_fanout \
  -sink_clustering_max_diameter $clock_leaf_span \
  -max_skew                     $clock_max_skew

# The tree builder puts each root among its sinks. It is moved beside its
# clock pin on the west edge, so that the chip top's driver sees one short
# wire and one input, and the root's own strong output drives the long trunk.
proc root_cells {port} {
  set block [ord::get_db_block]
  set cells {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

set core [$block getCoreArea]
foreach port {clk ring_clk} {
  set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach root [root_cells $port] {
    $root setLocation [$core xMin] $y
    $root setPlacementStatus PLACED
  }
}
detailed_placement

foreach port {clk ring_clk} {
  set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  foreach root [root_cells $port] {
    lassign [$root getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]]
    if {$distance > $clock_root_reach} {
      error "cts: $port drives [$root getName] [format %.0f $distance] um from its pin"
    }
  }
}

# ------------------------------------------------------------------------------
# SRAM clock pins one level up
# ------------------------------------------------------------------------------

# The tree gives each SRAM a leaf buffer of its own. The SRAM's clock pin moves
# to that buffer's input, so the SRAM sees the clock one buffer earlier. Hold
# into the SRAM, which has the block's least margin, gains that delay without
# delay cells, and so does setup of its read, which binds. Its inputs have
# about 5 ns of setup to spare. The parent's fanout stays as it was.
proc single_sink_driver {net} {
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads != 1 || $driver eq "NULL" || [[$driver getMaster] getName] ni $::clock_cells} {
    return NULL
  }
  return $driver
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}

set raised {}
foreach inst $srams {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} continue
    set leaf   [$pin getNet]
    set driver [single_sink_driver $leaf]
    if {$driver eq "NULL"} continue
    set parent [[$driver getFirstInput] getNet]
    $pin disconnect
    $pin connect $parent
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    lappend raised [$inst getName]
  }
}
puts "cts: [llength $raised] SRAM clock pins raised one level"

estimate_parasitics -placement
detailed_placement

# ------------------------------------------------------------------------------
# Room on the clustering engine's gated leaves
# ------------------------------------------------------------------------------

# The late change adds flip-flops to the leaves behind the clustering engine's
# clock gate, so these leaves keep free sinks below the fanout limit.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc sinks {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

# Nets below a gate's output that drive clock pins of registers
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend leaves {*}[clock_leaves [[$inst getFirstOutput] getNet]]
    } else {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc free_sinks {leaves limit} {
  set free 0
  foreach net $leaves {
    incr free [expr {$limit - [llength [sinks $net]]}]
  }
  return $free
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match u_cluster.* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "cts: [llength $gates] clock gates in u_cluster, one planned"
}
set cluster_gate [lindex $gates 0]
set gated_net    [[$cluster_gate findITerm GCLK] getNet]

# Where the tree fills the leaves, the fullest leaf is split: a copy of its
# driver on the same input net takes half of its sinks, so no level is added.
# Only a leaf whose driver's input net has room below the limit is split.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc splittable {net gate limit} {
  set driver [leaf_driver $net]
  expr {$driver ne "NULL" && $driver ne $gate && [llength [sinks $net]] >= 2
        && [llength [sinks [[$driver getFirstInput] getNet]]] < $limit}
}

set split 0
while {[free_sinks [clock_leaves $gated_net] $clock_leaf_fanout] < $eco_free_sinks} {
  set fullest {}
  foreach net [clock_leaves $gated_net] {
    if {![splittable $net $cluster_gate $clock_leaf_fanout]} continue
    if {$fullest eq "" || [llength [sinks $net]] > [llength [sinks $fullest]]} {
      set fullest $net
    }
  }
  if {$fullest eq ""} {
    error "cts: no leaf behind [$cluster_gate getName] can be split"
  }
  set driver [leaf_driver $fullest]
  set loads  [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} [sinks $fullest]]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set copy  [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$split"]
  set net   [odb::dbNet_create $block "[$fullest getName]_split$split"]
  $net setSigType CLOCK
  [$copy getFirstInput] connect [[$driver getFirstInput] getNet]
  [$copy getFirstOutput] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr split
}
if {$split} {
  detailed_placement
}

set leaves [clock_leaves $gated_net]
set free   [free_sinks $leaves $clock_leaf_fanout]
set widest [tcl::mathfunc::max {*}[lmap net $leaves { llength [sinks $net] }]]
if {$free < $eco_free_sinks || $widest > $clock_leaf_fanout} {
  error "cts: leaves behind [$cluster_gate getName] have $free free sinks, widest $widest"
}

# Spare flip-flops are held once the tree has taken them
set held_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 1
    incr held_flops
  }
}
puts "cts: $held_flops spare flip-flops held"

# ------------------------------------------------------------------------------
# Constraints behind the trees
# ------------------------------------------------------------------------------

# Port budgets now count from the trees' mean arrival
set ::clock_tree_built 1
source $func_sdc

read_sdc -mode shift constraints/orr_shift.sdc
define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# SRAM inputs hold long at the slow corner too, so hold is aimed past zero
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold $sram_repair_hold_uncertainty [get_pins [find_macro_clock_pins]]
# downlink_ready loads registers clocked before and after the mean arrival
# that its budget counts from; hold delay goes on the late branches only,
# never on the trunk ahead of the setup-critical early ones
set_dont_touch [port_trunk downlink_ready]
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [port_trunk downlink_ready]
detailed_placement
global_connect
check_placement

write_db      $build/cts.odb
write_verilog $build/cts.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/cts
file mkdir $reports

set scenes {slow fast slow_shift fast_shift}
report_clock_skew > $reports/skew.rpt
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack > $reports/$scene.setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack > $reports/$scene.hold.rpt
}

set leaf_table [open $reports/cluster_leaves.rpt w]
puts $leaf_table "leaves behind [$cluster_gate getName]: [llength $leaves], free sinks $free, split here $split"
foreach net $leaves {
  puts $leaf_table [format "%-50s %d" [$net getName] [llength [sinks $net]]]
}
close $leaf_table

source flow/clock_tree_table.tcl
clock_tree_table $reports/clock_tree.rpt

set summary [open $reports/summary.rpt w]
puts $summary "placed wires, propagated clocks; times in ns"
foreach scene $scenes {
  puts $summary [format "%-10s  setup wns %7.3f  tns %9.3f  hold wns %7.3f  tns %9.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
