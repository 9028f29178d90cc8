# ------------------------------------------------------------------------------
# handoff.tcl
# Timing view, parasitics and abstract of one corner
# ------------------------------------------------------------------------------

# A session reads one corner alone: with several corners loaded, the fast view
# would take the slow corner's clock-to-output and hide hold faults at the top.
source flow/settings.tcl

set database $::env(HANDOFF_DB)
set handoff  $::env(HANDOFF_DIR)
set corner   $::env(CORNER)

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $database

# ------------------------------------------------------------------------------
# Parasitics of the corner
# ------------------------------------------------------------------------------

# The corners' parasitics are made as sign-off makes its own: one extraction
# with the nominal rules, then all capacitance, coupling included, scaled by
# the corner's factor and resistance left at nominal. The kit also ships
# minimum and maximum decks for the extractor, but those come from its open
# extraction set, which its own flow configuration leaves switched off, and
# they spread resistance and capacitance by about 15% each. Views made from
# them would model corners that sign-off never timed.

# Via resistance is the technology LEF's. The routed database holds the
# estimates of the flow's RC settings instead, ten times lower on Via1 to Via4.
proc cut_resistances {lef} {
  set input [open $lef]
  set layer ""
  set cut   0
  set found {}
  while {[gets $input line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\M} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut   0
    }
  }
  close $input
  return $found
}

set tech [ord::get_db_tech]
dict for {layer ohms} [cut_resistances $tech_lef] {
  [$tech findLayer $layer] setResistance $ohms
}

# Every capacitance of a SPEF scaled: net totals and the CAP sections
proc scale_capacitance {source target factor} {
  set input   [open $source]
  set output  [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(D_NET|CONN|CAP|RES|END)\M} $line -> section]} {
      if {$section eq "D_NET"} {
        set words [split $line]
        set line  [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $factor}]]]]
      }
    } elseif {$section eq "CAP" && [regexp {^\d} $line]} {
      set words [split [string trim $line]]
      set line  [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $factor}]]]]
    }
    puts $output $line
  }
  close $input
  close $output
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff/work/orr_nominal_$corner.spef
scale_capacitance $handoff/work/orr_nominal_$corner.spef $handoff/orr_$corner.spef [dict get $rc_factors $corner]
file delete $handoff/work/orr_nominal_$corner.spef
read_spef $handoff/orr_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model's constraints lack the chip top's driving cells, which would
# otherwise count into every input arc of the view. The SPEF is read again
# after them, so that their loads reach the wires.
set ::clock_tree_built 1
read_sdc $handoff/model/orr_func.sdc
read_spef $handoff/orr_$corner.spef

write_timing_model -library_name orr_$corner -cell_name orr $handoff/orr_$corner.lib

# ------------------------------------------------------------------------------
# Corner-free views, once
# ------------------------------------------------------------------------------

if {$corner ne "typ"} {
  exit
}

write_abstract_lef $handoff/orr.lef
write_verilog -remove_cells $filler_cells $handoff/orr.v

# Pin order: each signal pin, its direction, edge, place along that edge and
# layer, west and east edges from north to south
set block [ord::get_db_block]
set die   [$block getDieArea]
set rows  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set place $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set place $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set place $x
      } else {
        set edge north
        set place $x
      }
      lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [ord::dbu_to_microns $place] [[$box getTechLayer] getName]]
    }
  }
}

# Edges in the order west, east, north, south; lsort keeps the order of equals
set edge_rank {west 0 east 1 north 2 south 3}
set ranked    {}
foreach row $rows {
  lappend ranked [list [dict get $edge_rank [lindex $row 2]] {*}$row]
}
set ordered [lsort -integer -index 0 [lsort -real -decreasing -index 4 $ranked]]

set table [open $handoff/orr_pins.csv w]
puts $table "pin,direction,edge,position_um,layer"
foreach row $ordered {
  puts $table [format "%s,%s,%s,%.3f,%s" {*}[lrange $row 1 end]]
}
close $table
