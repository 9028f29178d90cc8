# ------------------------------------------------------------------------------
# eco_route.tcl
# Routes of the changed nets with all other wires held
# ------------------------------------------------------------------------------

source flow/settings.tcl

set patched_def  $::env(ECO_PATCHED_DEF)
set touched_list $::env(ECO_TOUCHED_NETS)
set route_build  $::env(ECO_ROUTE_BUILD)
set top_layer    $::env(ECO_TOP_LAYER)
file mkdir $route_build
set start [clock milliseconds]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# The session starts from DEF because the conversion of wires below crashes
# on a database read with read_db.
read_def $patched_def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------

proc read_names {path} {
  set handle [open $path]
  set names [lsearch -all -inline -not [lmap line [split [read $handle] \n] { string trim $line }] {}]
  close $handle
  return $names
}

set names [read_names $touched_list]
if {![llength $names]} {
  error "eco_route: $touched_list lists no net"
}

# Held nets released in an earlier round, because their wires shut in a pin
# of a touched net, are routed again with the touched nets
set released_list $::env(ECO_RELEASED)
if {[file exists $released_list]} {
  lappend names {*}[read_names $released_list]
}

# Any wire that a touched net still has is routed again from scratch
array set touched {}
set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: touched net $name is not in $patched_def"
  }
  if {[$net isSpecial]} {
    error "eco_route: touched net $name is a special net"
  }
  set touched($net) 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}

# ------------------------------------------------------------------------------
# Held nets as special wiring
# ------------------------------------------------------------------------------

# Each rectangle of a held wire becomes a special box of the same extent,
# which the router reads as a fixed shape. A box without a shape type is taken
# for a path and grows by half a width at each end, so every box is a stripe.
# The router also needs one even side for a box's centre line, so a patch that
# is odd on both sides is laid as two overlapping boxes one unit shorter.
proc add_box {swire layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 == 0 || ($y2 - $y1) % 2 == 0} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  } elseif {$x2 - $x1 > 1} {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 STRIPE
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 STRIPE
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] STRIPE
    odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 STRIPE
  }
}

proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire  [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        add_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
set held_wires 0
set held_nets {}
foreach net [$block getNets] {
  if {[info exists touched($net)] || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr held_wires
    lappend held_nets $net
  }
  hold_net $net
  incr held
}
puts "eco_route: [llength $names] nets touched, $cleared wires cleared; $held nets held, $held_wires of them wired"

set cells [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach {layer share} $layer_adjustments {
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $share
  }
}
set_routing_layers -signal $bottom_layer-$top_layer

tee -variable route_messages {global_route -congestion_report_file $route_build/global_route_congestion.rpt}
set overflow 0
regexp {(\d+) gcell edges exceed the adjusted capacity} $route_messages -> overflow

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------

# An open spare output may lie under a held Metal2 wire that the base routed
# over it. The router then finds no way in and stops; the spares it names are
# written out, so that the edits can take others.
set blocked_file $route_build/blocked_spares.txt
file delete $blocked_file $route_build/released_nets.txt
set release_margin [ord::microns_to_dbu 1.0]
set route_command [list detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $route_build/detailed_route_drc.rpt \
  -or_seed              $route_seed \
  -verbose              1]
set failed [catch {tee -variable route_log $route_command} message]
if {$failed} {
  set route_log [expr {[info exists route_log] ? $route_log : ""}]
  set found [regexp -all -inline {No access point for (spare_[^/ ]+)/} $route_log]
  set blocked [lsort -unique [lmap {match name} $found { set name }]]
  if {[llength $blocked]} {
    set handle [open $blocked_file w]
    puts $handle [join $blocked \n]
    close $handle
    error "eco_route: [llength $blocked] spare outputs have no way in, listed in $blocked_file"
  }

  # A base cell's pin on a touched net shut in by held wires: the held nets
  # with wire within release_margin of the pin are released for the next
  # round, if none of their wire lies above the change's top layer
  set found [regexp -all -inline {No access point for ([^/ ]+)/(\S+) } $route_log]
  set release {}
  foreach {match inst_name pin_name} $found {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box   [$iterm getBBox]
    set x1 [expr {[$box xMin] - $release_margin}]
    set y1 [expr {[$box yMin] - $release_margin}]
    set x2 [expr {[$box xMax] + $release_margin}]
    set y2 [expr {[$box yMax] + $release_margin}]
    foreach net $held_nets {
      set near 0
      set high 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            set layer [$sbox getTechLayer]
          } elseif {[$sbox getTechVia] ne "NULL"} {
            set layer [[$sbox getTechVia] getTopLayer]
          } else {
            set layer [[$sbox getBlockVia] getTopLayer]
          }
          if {[$layer getRoutingLevel] > $top_level} {
            set high 1
          }
          if {[$sbox xMin] < $x2 && [$sbox xMax] > $x1 && [$sbox yMin] < $y2 && [$sbox yMax] > $y1} {
            set near 1
          }
        }
      }
      if {$near && !$high} {
        lappend release [$net getName]
      }
    }
  }
  set release [lsort -unique $release]
  if {[llength $release]} {
    set handle [open $route_build/released_nets.txt w]
    puts $handle [join $release \n]
    close $handle
    error "eco_route: [expr {[llength $found] / 3}] base pins have no way in; [llength $release] held nets near them released, listed in $route_build/released_nets.txt"
  }
  error $message
}

set antennas [check_antennas -report_file $route_build/detailed_route_antennas.rpt]

write_def $route_build/routed.def

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set handle [open $route_build/detailed_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

# Touched nets with two or more pins and no wire
set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

# Pins that a touched net's wire does not reach; held nets are special
# and left out
set joined [design_is_routed -verbose]

set added [expr {[llength [$block getInsts]] - $cells}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set summary [open $route_build/eco_route.rpt w]
puts $summary "touched nets [llength $names]"
puts $summary "held nets $held"
puts $summary "unrouted nets [llength $unrouted]"
puts $summary "open routes found [expr {!$joined}]"
puts $summary "cells added $added"
puts $summary "gcell edges over adjusted capacity $overflow"
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
puts $summary [format "route seconds %.1f" $seconds]
close $summary

set faults {}
if {[llength $unrouted]} {
  lappend faults "[llength $unrouted] touched nets unrouted ([join [lrange $unrouted 0 4] {, }])"
}
if {!$joined} {
  lappend faults "routes leave pins open"
}
if {$added != 0} {
  lappend faults "$added cells added"
}
if {$violations > 0} {
  lappend faults "$violations router violations"
}
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
if {[llength $faults]} {
  error "eco_route: [join $faults {; }]"
}
puts [format "eco_route: routed in %.1f s, no violations" $seconds]
