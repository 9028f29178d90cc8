# ------------------------------------------------------------------------------
# clock_tree_table.tcl
# Clock tree table by root and clock gate
# ------------------------------------------------------------------------------

# Each branch is the tree below a clock port or a gate's output, down to the
# next gate. A row gives its sinks, its buffers, the arrival at its driver's
# clock input and the spread of arrivals at its sinks, at the slow corner.
proc clock_branch {net} {
  set sinks {}
  set cells 0
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *slgcp* $master]} {
        lappend gates $inst
      } elseif {$master in $::clock_cells || [string match sg13g2_inv* $master]} {
        incr cells
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $sinks $cells $gates]
}

proc clock_arrivals {pins} {
  set arrivals {}
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "clock_tree_table: no arrival at $name"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

proc clock_tree_table {path} {
  set block  [ord::get_db_block]
  set handle [open $path w]
  puts $handle "slow corner, func mode, times in ns"
  puts $handle [format "%-44s %6s %6s %8s %8s %8s %6s" branch sinks cells "at gate" "min" "max" skew]
  foreach port {clk ring_clk} {
    set pending [list [list $port [[$block findBTerm $port] getNet] ""]]
    set total_sinks 0
    set total_cells 0
    set total_gates 0
    set all {}
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry name net gate_pin
      lassign [clock_branch $net] sinks cells gates
      incr total_sinks [llength $sinks]
      incr total_cells $cells
      incr total_gates [llength $gates]
      set arrivals [clock_arrivals $sinks]
      lappend all {*}$arrivals
      set at [expr {$gate_pin eq "" ? "port" : [format %.3f [lindex [clock_arrivals [list $gate_pin]] 0]]}]
      if {[llength $arrivals]} {
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $handle [format "%-44s %6d %6d %8s %8.3f %8.3f %6.3f" $name [llength $sinks] $cells $at $low $high [expr {$high - $low}]]
      } else {
        puts $handle [format "%-44s %6d %6d %8s %8s %8s %6s" $name 0 $cells $at - - -]
      }
      foreach gate $gates {
        lappend pending [list [$gate getName] [[$gate findITerm GCLK] getNet] "[$gate getName]/CLK"]
      }
    }
    set low  [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $handle [format "%-44s %6d %6d %8s %8.3f %8.3f %6.3f" "$port total, $total_gates gates" $total_sinks $total_cells - $low $high [expr {$high - $low}]]
  }
  close $handle
}
