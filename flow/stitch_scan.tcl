# ------------------------------------------------------------------------------
# stitch_scan.tcl
# Scan chains stitched by location, and the scan enable tree
# ------------------------------------------------------------------------------

set stage_input replace
source flow/read_design.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flip-flops by clock
# ------------------------------------------------------------------------------

set domain [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set core_flops {}
set ring_flops {}
foreach flop [find_flops] {
  set name [$flop getName]
  if {![dict exists $domain $name] || [llength [dict get $domain $name]] != 1} {
    error "stitch_scan: $name is not clocked by exactly one of clk and ring_clk"
  }
  if {[dict get $domain $name] eq "clk"} {
    lappend core_flops $flop
  } else {
    lappend ring_flops $flop
  }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

proc flop_x {flop} { lindex [$flop getLocation] 0 }
proc flop_y {flop} { lindex [$flop getLocation] 1 }

proc by_x {a b} { expr {[flop_x $a] - [flop_x $b]} }
proc by_y {a b} { expr {[flop_y $a] - [flop_y $b]} }

# A band runs east along its upper half and back west along its lower half,
# so that both ends of the chain lie near the scan ports on the west edge.
proc order_band {flops} {
  set rising [lsort -command by_y $flops]
  set half   [expr {[llength $rising] / 2}]
  set lower  [lsort -command by_x [lrange $rising 0 [expr {$half - 1}]]]
  set upper  [lsort -command by_x [lrange $rising $half end]]
  concat $upper [lreverse $lower]
}

# Driver of a net, looked up through buffers and inverters, as {port name},
# {cell instance} or {none}
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
      return [source_of [[$driver getFirstInput] getNet]]
    }
    return [list cell $driver]
  }
  return {none {}}
}

# A synchronizer's first stage takes its data from the other clock, a reset
# synchronizer's from a reset port. A chain must not end on one: its output
# would reach scan_out straight from a flip-flop that may be metastable.
proc first_stage {flop domain} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [source_of $net] kind source
  if {$kind eq "port" && $source in {rst_n ring_rst_n}} {
    return 1
  }
  if {$kind eq "cell"} {
    set other [$source getName]
    if {[dict exists $domain $other]
        && [dict get $domain $other] ne [dict get $domain [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# Moves the last flip-flop that may end a chain to its end
proc safe_tail {chain domain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $chain $index]
    if {![first_stage $flop $domain]} {
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  error "stitch_scan: no flip-flop of the chain may end it"
}

set chains {}
set falling [lreverse [lsort -command by_y $core_flops]]
set count   [llength $falling]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [safe_tail [order_band [lrange $falling $first $last]] $domain]
}
lappend chains [safe_tail [order_band $ring_flops] $domain]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Removes a net and its tie cell once nothing reads it
proc drop_if_unread {net} {
  if {[llength [$net getBTerms]]} return
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers} return
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # The RTL ties the scan output low until now
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied  [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tied ne "NULL"} {
    drop_if_unread $tied
  }
  incr index
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

set fanout 8

proc pin_x {iterm} { lindex [$iterm getAvgXY] 1 }
proc pin_y {iterm} { lindex [$iterm getAvgXY] 2 }
proc by_pin_x {a b} { expr {[pin_x $a] - [pin_x $b]} }
proc by_pin_y {a b} { expr {[pin_y $a] - [pin_y $b]} }

# Splits pins in halves across their longer side until each group fits a buffer
proc group_pins {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lmap pin $pins { pin_x $pin }]
  set ys [lmap pin $pins { pin_y $pin }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -command [expr {$width > $height ? "by_pin_x" : "by_pin_y"}] $pins]
  set half   [expr {[llength $sorted] / 2}]
  concat [group_pins [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
         [group_pins [lrange $sorted $half end] $fanout]
}

# Nets of the scan enable tree, from the port through buffers and inverters
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]
        || [string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      lappend nets {*}[tree_nets $output]
    }
  }
  return $nets
}

proc loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

# Timing-driven placement may already have buffered scan_en. Every net of the
# tree that still drives more than the fanout limit is split here by location.
set scan_enable [[$block findBTerm scan_en] getNet]
set added 0
foreach net [tree_nets $scan_enable] {
  while {[llength [loads $net]] > $fanout} {
    foreach group [group_pins [loads $net] $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group { pin_x $pin }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group { pin_y $pin }]] / [llength $group]}]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap pin $group { sta::db_to_sta_pin $pin }] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_enable_buffer -net_name scan_enable
      incr added
    }
  }
}

set tree    [tree_nets $scan_enable]
set widest  [tcl::mathfunc::max {*}[lmap net $tree { llength [loads $net] }]]
set endings 0
foreach net $tree {
  foreach iterm [loads $net] {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr endings
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $build/stitch_scan.rpt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length head tail]
set index 0
foreach chain $chains {
  set clock [dict get $domain [[lindex $chain 0] getName]]
  puts $report [format "%-6d %-9s %7d  %-40s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
puts $report "scan_en tree: [expr {[llength $tree] - 1}] buffers and inverters, $added added here, widest fanout $widest, $endings scan enables"
close $report

write_db      $build/stitch_scan.odb
write_verilog $build/stitch_scan.v
