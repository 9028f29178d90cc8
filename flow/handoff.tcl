# ------------------------------------------------------------------------------
# handoff.tcl
# Timing view, parasitics and abstract of one corner
# ------------------------------------------------------------------------------

# A session reads one corner alone: with several corners loaded, the fast view
# would take the slow corner's clock-to-output and hide hold faults at the top.
source flow/settings.tcl

set build   $::env(FLOW_BUILD)
set corner  $::env(CORNER)
set handoff $build/handoff

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build/finish.odb

# The model's constraints lack the chip top's driving cells, which would
# otherwise count into every input arc of the view.
set ::clock_tree_built 1
read_sdc $handoff/model/orr_func.sdc
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics of the corner
# ------------------------------------------------------------------------------

# Resistance and capacitance spread from nominal as sign-off's RC corners
proc scale_spef {source target factor} {
  set input  [open $source]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(D_NET|CONN|CAP|RES|END)\M} $line -> section]} {
      if {$section eq "D_NET"} {
        set words [split $line]
        set line  [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $factor}]]]]
      }
    } elseif {$section in {CAP RES} && [regexp {^\d} $line]} {
      set words [split $line]
      set line  [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $factor}]]]]
    }
    puts $output $line
  }
  close $input
  close $output
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff/orr_nominal.spef
scale_spef $handoff/orr_nominal.spef $handoff/orr_$corner.spef [dict get $rc_factors $corner]
file delete $handoff/orr_nominal.spef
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

# Pin order: each signal pin, its edge, its place along that edge and layer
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
      lappend rows [list [$bterm getName] $edge [ord::dbu_to_microns $place] \
        [[$box getTechLayer] getName]]
    }
  }
}

set table [open $handoff/orr_pins.txt w]
puts $table [format "%-22s %-6s %12s  %s" pin edge position_um layer]
foreach row [lsort -index 1 [lsort -index 2 -real -decreasing $rows]] {
  puts $table [format "%-22s %-6s %12.3f  %s" {*}$row]
}
close $table
