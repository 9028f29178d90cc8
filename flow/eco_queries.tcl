# ------------------------------------------------------------------------------
# eco_queries.tcl
# Lookups on the routed base for the step change
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Names and cells
# ------------------------------------------------------------------------------

# The database keeps the brackets of escaped netlist names escaped
proc plain_name {name} {
  string map {\\ ""} $name
}

proc escaped_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc master_name {inst} {
  [$inst getMaster] getName
}

# Buffers, inverters and delay cells pass a signal on without logic of its own
proc is_carrier {inst} {
  set master [master_name $inst]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_dlygate* $master]}
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sinks {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }
}

proc input_nets {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }
}

# Driving cell of a net, looked up through carriers
proc logic_driver {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [is_carrier $driver]} {
    set driver [net_driver [[$driver getFirstInput] getNet]]
  }
  return $driver
}

# Input pins that a net reaches through carriers, and the carriers' own
# input pins on the way
proc logic_sinks {net} {
  set found {}
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_carrier $inst]} {
      lappend found {*}[logic_sinks [[$inst getFirstOutput] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Weight of an adder input
# ------------------------------------------------------------------------------

# A gate that takes a step operand pin of weight k combines it with the
# centroid register bit k of the same adder, which it reads through carriers
# or, where synthesis folded the partial sum, one gate further back. The
# search goes back one gate level at a time from the gate's other inputs,
# stops at registers and at the kept difference nets, and returns the level
# and the centroid bits found at the nearest level.
proc operand_weight {iterm candidate part} {
  set pattern "^u_cluster\\.centroid_${part}\\\[${candidate}\\\]\\\[(\\d+)\\\]"
  set level   [lmap net [input_nets [$iterm getInst]] {
    expr {$net eq [$iterm getNet] ? [continue] : $net}
  }]
  for {set depth 0} {$depth < 3 && [llength $level]} {incr depth} {
    set bits {}
    set next {}
    foreach net $level {
      if {[string match *.difference* [plain_name [$net getName]]]} continue
      set driver [logic_driver $net]
      if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
      if {[is_register $driver]} {
        if {[regexp $pattern [plain_name [$driver getName]] -> bit]} {
          lappend bits $bit
        }
        continue
      }
      lappend next {*}[input_nets $driver]
    }
    if {[llength $bits]} {
      return [list $depth [lsort -unique -integer $bits]]
    }
    set level $next
  }
  return {}
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_point {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

proc mean_point {points} {
  set count [llength $points]
  if {!$count} {
    error "eco: no points to take the mean of"
  }
  set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
  set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
  list [expr {round(double($x) / $count)}] [expr {round(double($y) / $count)}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Points of a net's pins, less those of one cell
proc net_points {net {skip NULL}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} continue
    if {[[$iterm getInst] getPlacementStatus] eq "NONE"} continue
    lappend points [pin_point $iterm]
  }
  return $points
}

# Splits pins across their longer side until each group fits the fanout
# limit, in as few groups as the limit allows
proc group_pins {pins limit} {
  set count [llength $pins]
  if {$count <= $limit} {
    return [list $pins]
  }
  set xs     [lmap pin $pins { lindex [pin_point $pin] 0 }]
  set ys     [lmap pin $pins { lindex [pin_point $pin] 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width > $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{index a b} {
    expr {[lindex [pin_point $a] $index] - [lindex [pin_point $b] $index]}
  }} $index] $pins]
  set groups [expr {($count + $limit - 1) / $limit}]
  set split  [expr {(($groups + 1) / 2) * $limit}]
  concat [group_pins [lrange $sorted 0 [expr {$split - 1}]] $limit] \
         [group_pins [lrange $sorted $split end] $limit]
}

# ------------------------------------------------------------------------------
# Clock leaves and scan chains
# ------------------------------------------------------------------------------

# Nets below a clock gate's output that drive clock pins of registers
proc clock_leaves {net} {
  set leaves    {}
  set registers 0
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_carrier $inst]} {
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

# Next scan input along a chain, through the carriers of repair
proc next_in_chain {net} {
  foreach iterm [logic_sinks $net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return NULL
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  for {set scan_input [next_in_chain $net]} {$scan_input ne "NULL"} {set scan_input [next_in_chain $net]} {
    set flop [$scan_input getInst]
    lappend chain $flop
    set net [[$flop findITerm Q] getNet]
    if {[llength $chain] > 100000} {
      error "eco: scan chain $index does not end"
    }
  }
  return $chain
}

# Copies of a signal through buffers and inverters, as {net inverted}
proc signal_nets {net {inverted 0}} {
  set copies [list [list $net $inverted]]
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_carrier $inst]} {
      set flip [string match sg13g2_inv_* [master_name $inst]]
      lappend copies {*}[signal_nets [[$inst getFirstOutput] getNet] [expr {$inverted ^ $flip}]]
    }
  }
  return $copies
}

# Nets of a buffer tree from a root net, through carriers
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_carrier $inst]} {
      lappend nets {*}[tree_nets [[$inst getFirstOutput] getNet]]
    }
  }
  return $nets
}

# ------------------------------------------------------------------------------
# Records of the base
# ------------------------------------------------------------------------------

# Instance and port pins of a net, as one sorted word
proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
