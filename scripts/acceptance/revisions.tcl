# ------------------------------------------------------------------------------
# revisions.tcl
# Outline, pins and layers of two revisions compared
# ------------------------------------------------------------------------------

# Usage: tclsh revisions.tcl BASE_FOLDER OTHER_FOLDER
# Each folder holds orr.lef and orr_pins.csv. The chip top takes either
# revision only if both match in outline, pin shapes, layers and pin order.
lassign $argv base other

# Outline, class, each pin's direction, use and shapes, and the obstructed
# layers of the macro orr
proc read_abstract {path} {
  set input [open $path]
  set found {}
  set pin   ""
  set layer ""
  set inside_macro 0
  set inside_obs   0
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set key   [lindex $words 0]
    if {$key eq "MACRO"} {
      set inside_macro [expr {[lindex $words 1] eq "orr"}]
      continue
    }
    if {!$inside_macro} continue
    switch -- $key {
      SIZE {
        dict set found outline [lrange $words 1 3]
      }
      CLASS {
        dict set found class [lindex $words 1]
      }
      PIN {
        set pin [lindex $words 1]
        dict set found pins $pin shapes {}
      }
      DIRECTION - USE {
        if {$pin ne ""} {
          dict set found pins $pin [string tolower $key] [lindex $words 1]
        }
      }
      LAYER {
        set layer [lindex $words 1]
        if {$inside_obs} {
          dict set found obstructions $layer 1
        }
      }
      RECT {
        if {$pin ne ""} {
          set shapes [dict get $found pins $pin shapes]
          lappend shapes [list $layer {*}[lrange $words 1 4]]
          dict set found pins $pin shapes $shapes
        }
      }
      OBS {
        set inside_obs 1
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        } elseif {$inside_obs && [llength $words] == 1} {
          set inside_obs 0
        } elseif {[lindex $words 1] eq "orr"} {
          set inside_macro 0
        }
      }
    }
  }
  close $input
  return $found
}

proc read_order {path} {
  set input [open $path]
  set rows  [lrange [split [string trimright [read $input] \n] \n] 1 end]
  close $input
  return $rows
}

set faults 0
proc fault {text} {
  global faults
  puts "FAIL  $text"
  incr faults
}

set first  [read_abstract $base/orr.lef]
set second [read_abstract $other/orr.lef]

foreach abstract [list $first $second] folder [list $base $other] {
  if {![dict exists $abstract outline] || ![dict exists $abstract pins]} {
    puts "FAIL  no macro orr with pins in $folder/orr.lef"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Outline and layers
# ------------------------------------------------------------------------------

foreach key {outline class} {
  if {[dict get $first $key] ne [dict get $second $key]} {
    fault "$key [dict get $first $key] against [dict get $second $key]"
  }
}

set first_layers  [lsort [dict keys [dict get $first obstructions]]]
set second_layers [lsort [dict keys [dict get $second obstructions]]]
if {$first_layers ne $second_layers} {
  fault "obstructed layers $first_layers against $second_layers"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set first_pins  [dict get $first pins]
set second_pins [dict get $second pins]
foreach name [lsort -dictionary [dict keys $first_pins]] {
  if {![dict exists $second_pins $name]} {
    fault "pin $name missing from $other/orr.lef"
    continue
  }
  foreach key {direction use shapes} {
    set a [expr {[dict exists $first_pins $name $key] ? [dict get $first_pins $name $key] : ""}]
    set b [expr {[dict exists $second_pins $name $key] ? [dict get $second_pins $name $key] : ""}]
    if {$key eq "shapes"} {
      set a [lsort $a]
      set b [lsort $b]
    }
    if {$a ne $b} {
      fault "pin $name $key: $a against $b"
    }
  }
}
foreach name [dict keys $second_pins] {
  if {![dict exists $first_pins $name]} {
    fault "pin $name missing from $base/orr.lef"
  }
}

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

set first_order  [read_order $base/orr_pins.csv]
set second_order [read_order $other/orr_pins.csv]
if {![llength $first_order]} {
  fault "no pin in $base/orr_pins.csv"
}
if {[llength $first_order] != [llength $second_order]} {
  fault "pin order has [llength $first_order] against [llength $second_order] pins"
}
foreach a $first_order b $second_order {
  if {$a ne $b} {
    fault "pin order: $a against $b"
  }
}

if {$faults} {
  puts "FAIL  revisions: $faults differences"
  exit 1
}
puts [format "PASS  revisions: outline %s um, %d pins, %d obstructed layers and the pin order agree" \
  [join [lrange [dict get $first outline] 0 2]] [dict size $first_pins] [llength $first_layers]]
