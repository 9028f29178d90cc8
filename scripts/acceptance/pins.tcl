# ------------------------------------------------------------------------------
# pins.tcl
# Pin names, directions, layers and edges across the views
# ------------------------------------------------------------------------------

# The LEF abstract is the reference; the Liberty view of each corner, the
# netlist, the pin order and the GDS labels must agree with it pin by pin.
source flow/settings.tcl

set views    $::env(VIEWS)
set gds_pins $::env(GDS_PINS)
set corners  $::env(CORNERS)

set faults 0
proc fault {text} {
  global faults
  puts "FAIL  $text"
  incr faults
}

proc read_lines {path} {
  set input [open $path]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  return $lines
}

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $views/orr.lef

set master [[ord::get_db] findMaster orr]
if {$master eq "NULL"} {
  puts "FAIL  no macro orr in $views/orr.lef"
  exit 1
}
set width  [$master getWidth]
set height [$master getHeight]

set lef      {}
set supplies {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict set supplies $name [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box xMin] <= 0} {
        set edge  west
        set place [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box xMax] >= $width} {
        set edge  east
        set place [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box yMin] <= 0} {
        set edge  south
        set place [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box yMax] >= $height} {
        set edge  north
        set place [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set edge  inside
        set place 0
      }
      lappend shapes [list [[$box getTechLayer] getName] $edge [ord::dbu_to_microns $place]]
    }
  }
  if {[llength $shapes] != 1} {
    fault "LEF pin $name has [llength $shapes] shapes, one expected"
    continue
  }
  dict set lef $name [list [string tolower [$term getIoType]] {*}[lindex $shapes 0]]
}

if {![dict size $lef]} {
  puts "FAIL  no signal pin in $views/orr.lef"
  exit 1
}

# ------------------------------------------------------------------------------
# Liberty views, netlist, pin order and GDS labels
# ------------------------------------------------------------------------------

# Liberty: each bit pin and its direction
foreach corner $corners {
  set input [open $views/orr_$corner.lib]
  set text  [read $input]
  close $input
  set found {}
  foreach {- name direction} [regexp -all -inline {pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
    dict set found $name $direction
  }
  dict set liberty $corner $found
}

# Netlist: the port declarations of module orr, buses in bits
set netlist {}
set inside  0
foreach line [read_lines $views/orr.v] {
  if {[regexp {^module\s+(\S+)} $line -> module]} {
    set inside [expr {$module eq "orr"}]
  } elseif {[regexp {^endmodule} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set netlist $name $direction
      continue
    }
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set netlist "$name\[$bit\]" $direction
    }
  }
}
if {![dict size $netlist]} {
  puts "FAIL  no port declarations of module orr in $views/orr.v"
  exit 1
}

# Pin order: pin, direction, edge, position and layer
set order {}
foreach line [lrange [read_lines $views/orr_pins.csv] 1 end] {
  lassign [split $line ,] name direction edge position layer
  dict set order $name [list $direction $layer $edge $position]
}

# GDS: label, layer, edge and position of the pin shape under it
set gds {}
foreach line [lrange [read_lines $gds_pins] 1 end] {
  lassign [split $line ,] name layer edge position
  dict lappend gds $name [list $layer $edge $position]
}

# ------------------------------------------------------------------------------
# Agreement, pin by pin
# ------------------------------------------------------------------------------

# Edges of the interface document, section 2: the downlink on the east edge,
# every other pin on the west edge
proc specified_edge {name} {
  expr {[string match downlink_* $name] ? "east" : "west"}
}

proc same_place {a b} {
  expr {abs($a - $b) < 0.0015}
}

dict for {name reference} $lef {
  lassign $reference direction layer edge place

  if {$edge ne [specified_edge $name]} {
    fault "$name on the $edge edge of the LEF, the interface document says [specified_edge $name]"
  }

  foreach corner $corners {
    set found [dict get $liberty $corner]
    if {![dict exists $found $name]} {
      fault "$name missing from orr_$corner.lib"
    } elseif {[dict get $found $name] ne $direction} {
      fault "$name is [dict get $found $name] in orr_$corner.lib, $direction in the LEF"
    }
  }

  if {![dict exists $netlist $name]} {
    fault "$name missing from the netlist"
  } elseif {[dict get $netlist $name] ne $direction} {
    fault "$name is [dict get $netlist $name] in the netlist, $direction in the LEF"
  }

  if {![dict exists $order $name]} {
    fault "$name missing from the pin order"
  } else {
    lassign [dict get $order $name] order_direction order_layer order_edge order_place
    if {$order_direction ne $direction || $order_layer ne $layer || $order_edge ne $edge
        || ![same_place $order_place $place]} {
      fault "$name in the pin order: $order_direction $order_layer $order_edge $order_place, LEF: $direction $layer $edge $place"
    }
  }

  if {![dict exists $gds $name]} {
    fault "$name has no label in the GDS"
  } elseif {[llength [dict get $gds $name]] != 1} {
    fault "$name has [llength [dict get $gds $name]] labels in the GDS"
  } else {
    lassign [lindex [dict get $gds $name] 0] gds_layer gds_edge gds_place
    if {$gds_layer ne $layer || $gds_edge ne $edge || ![same_place $gds_place $place]} {
      fault "$name in the GDS: $gds_layer $gds_edge $gds_place, LEF: $layer $edge $place"
    }
  }
}

# Pins that a view has and the LEF has not
set sources [list netlist $netlist "pin order" $order GDS $gds]
foreach corner $corners {
  lappend sources orr_$corner.lib [dict get $liberty $corner]
}
foreach {source found} $sources {
  foreach name [dict keys $found] {
    if {![dict exists $lef $name] && ![dict exists $supplies $name]} {
      fault "$name in the $source is no signal pin of the LEF"
    }
  }
}

# Supplies: both nets on TopMetal1 in the LEF and labelled there in the GDS
foreach net {VDD VSS} {
  if {![dict exists $supplies $net TopMetal1]} {
    fault "supply $net has no TopMetal1 pin in the LEF"
  }
  if {![dict exists $gds $net] || [lsearch -index 0 [dict get $gds $net] TopMetal1] < 0} {
    fault "supply $net has no TopMetal1 label in the GDS"
  }
}

if {$faults} {
  puts "FAIL  pins: $faults faults"
  exit 1
}
puts [format "PASS  pins: %d signal pins agree in LEF, Liberty (%s), netlist, pin order and GDS" \
  [dict size $lef] [join $corners ", "]]
