# ------------------------------------------------------------------------------
# si_hold.tcl
# Hold cells against the crosstalk bound at one corner on the routed block
# ------------------------------------------------------------------------------

# One session at one corner alone, the fast one unless hold_corner says
# otherwise (flow/si_hold_slow.tcl). The flow's extraction of the routed
# block, capacitance scaled to the corner, couplings counted x0 on early
# paths (an aggressor that switches with the victim) and x2 on late ones, as
# the bound counts them. One round: the layout tool's timer stops on a third
# scene in one session. Each endpoint below hold_aim gets a delay cell, or a
# small buffer for a small deficit, before its pin, placed beside the pin;
# only the new cells may move, and only their nets are routed again. Ports
# are left to the chip's budget, and spares and fixed cells are left alone.

source flow/settings.tcl
source flow/queries.tcl

if {![info exists hold_input]}  { set hold_input  si_repair }
if {![info exists hold_output]} { set hold_output si_hold }
if {![info exists hold_corner]} { set hold_corner fast }

set build $::env(FLOW_BUILD)
set work  $build/$hold_output
file mkdir $work
set summary [open $build/$hold_output.rpt w]

set hold_outlines {compact product}
# Cells go only where the bound fails, and a little above it, since the
# flight revision's new routes moved a repaired endpoint by up to 5 ps
set hold_aim      0.01
set hold_rounds   1
set hold_cell     sg13g2_dlygate4sd1_1
# A deficit of at most hold_small_ns takes the smaller buffer, half the delay
# cell's area; the product outline has little area left under its
# utilization bound
set hold_small_cell sg13g2_buf_1
set hold_small_ns   0.02

set hold_libs [set ${hold_corner}_libs]
foreach lib $hold_libs {
  read_liberty $lib
}
read_db $build/$hold_input.odb
set ::clock_tree_built 1

if {$::env(FLOW_OUTLINE) ni $hold_outlines} {
  puts $summary "outline $::env(FLOW_OUTLINE): no hold cells, database passed through"
  close $summary
  write_db $build/$hold_output.odb
  exit
}

read_sdc -mode func $func_sdc
source $platform/setRC.tcl

proc scale_capacitance {source target factor} {
  set input  [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name]} {
      set line "*C_UNIT [format %.6g [expr {$scale * $factor}]] $name"
    }
    puts $output $line
  }
  close $input
  close $output
}

proc bound_scene {round} {
  global work extraction_rules rc_factors hold_libs hold_corner
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $work/nominal_$round.spef
  scale_capacitance $work/nominal_$round.spef $work/${hold_corner}_$round.spef [dict get $rc_factors $hold_corner]
  read_spef -name early_$round -coupling_reduction_factor 0 $work/${hold_corner}_$round.spef
  read_spef -name late_$round  -coupling_reduction_factor 2 $work/${hold_corner}_$round.spef
  define_scene bound_$round -mode func -liberty $hold_libs -spef_min early_$round -spef_max late_$round
  set ::sta_crpr_enabled 1
  return bound_$round
}

set block [ord::get_db_block]
set added [dict create]
set round_count 0
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set scene [bound_scene $round]
  set paths [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_aim]
  set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 0}]
  foreach path $paths {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  if {[llength $paths]} {
    puts $summary [format "round %d: worst hold %+.3f ns at the bound, %s corner, %d endpoints below %.2f" \
                     $round $worst $hold_corner [llength $paths] $hold_aim]
  } else {
    puts $summary [format "round %d: no endpoint below %.2f ns at the bound, %s corner" $round $hold_aim $hold_corner]
  }
  flush $summary
  if {![llength $paths]} break
  set round_count $round
  foreach path $paths {
    set pin [$path pin]
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts $summary "  $name [format %+.3f [sta::time_sta_ui [$path slack]]]: a port, left to the chip's budget"
      continue
    }
    set owner [$iterm getInst]
    if {[$owner isDoNotTouch] || [string match spare_* [$owner getName]]} {
      puts $summary "  $name [format %+.3f [sta::time_sta_ui [$path slack]]]: a spare or fixed cell, not changed"
      continue
    }
    set box [$iterm getBBox]
    set unit [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set cell [expr {$hold_aim - [sta::time_sta_ui [$path slack]] <= $hold_small_ns ? $hold_small_cell : $hold_cell}]
    set new [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
               -buffer_name $hold_output -net_name ${hold_output}_net]
    dict set added [get_full_name $new] [list $name $x $y]
    puts $summary "  $name [format %+.3f [sta::time_sta_ui [$path slack]]] -> [get_full_name $new] $cell"
  }
  # The new cells must sit on rows before the next extraction sees them
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # A cell that legalization put far from its pin drives the rest of the
  # wire with its own weak output
  set unit [$block getDbUnitsPerMicron]
  dict for {name entry} $added {
    lassign $entry pin_name x y
    set box [[$block findInst $name] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $unit - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $unit - $y)}]
    puts $summary [format "  %s placed %.1f um from %s" $name $distance $pin_name]
  }
  foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  set_routing_layers -signal $signal_layers
  global_route -start_incremental
  foreach name [dict keys $added] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $build/${hold_output}_drc.rpt \
    -or_seed              $route_seed \
    -verbose              1
}

global_connect
check_placement
set antennas [check_antennas -report_file $build/${hold_output}_antennas.rpt]
set violations 0
if {[file exists $build/${hold_output}_drc.rpt]} {
  set handle [open $build/${hold_output}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
write_db $build/$hold_output.odb
puts $summary "hold cells [dict size $added] in $round_count rounds"
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary
if {$violations || $antennas} {
  error "$hold_output: $violations router violations, $antennas antenna violations"
}
