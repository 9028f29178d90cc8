# ------------------------------------------------------------------------------
# si_repair.tcl
# Driver sizing against the crosstalk bound on the routed block
# ------------------------------------------------------------------------------

set stage_input detailed_route
set ::clock_tree_built 1
source flow/read_design.tcl

set work $build/si_repair
file mkdir $work
set summary [open $build/si_repair.rpt w]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Both outlines are repaired against the bound on the flow's extraction,
# which couples wires across free tracks as a field solution does.
set repair_outlines {compact product}

# Late paths below this slack at the bound, on the flow's extraction at the
# slow corner (capacitance scaled, couplings doubled), are repaired. A stage
# is resized where its driver is a buffer, inverter or simple gate with a
# larger size and its delay at the bound exceeds repair_stage_ns. Paths
# that pass are left alone: the product outline has little area left under
# its utilization bound.
set repair_margin   0.0
set repair_stage_ns 0.25
set repair_rounds   3
set repair_sizes {
  sg13g2_buf_1 sg13g2_buf_4
  sg13g2_buf_2 sg13g2_buf_4
  sg13g2_inv_1 sg13g2_inv_4
  sg13g2_inv_2 sg13g2_inv_4
  sg13g2_nand2_1  sg13g2_nand2_2
  sg13g2_nand2b_1 sg13g2_nand2b_2
  sg13g2_nor2_1   sg13g2_nor2_2
  sg13g2_nor2b_1  sg13g2_nor2b_2
  sg13g2_nor3_1   sg13g2_nor3_2
  sg13g2_nor4_1   sg13g2_nor4_2
  sg13g2_and2_1   sg13g2_and2_2
  sg13g2_and3_1   sg13g2_and3_2
  sg13g2_and4_1   sg13g2_and4_2
  sg13g2_or2_1    sg13g2_or2_2
  sg13g2_or3_1    sg13g2_or3_2
  sg13g2_or4_1    sg13g2_or4_2
  sg13g2_a21o_1   sg13g2_a21o_2
  sg13g2_a21oi_1  sg13g2_a21oi_2
  sg13g2_mux2_1   sg13g2_mux2_2
}

if {$::env(FLOW_OUTLINE) ni $repair_outlines} {
  puts $summary "outline $::env(FLOW_OUTLINE): no repair, database passed through"
  close $summary
  write_db $build/si_repair.odb
  exit
}

# ------------------------------------------------------------------------------
# Bound scene
# ------------------------------------------------------------------------------

# The flow's extraction, capacitance scaled to the slow corner as sign-off
# scales it and resistance left as extracted
extract_parasitics -ext_model_file $extraction_rules
write_spef $work/nominal.spef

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
scale_capacitance $work/nominal.spef $work/slow.spef [dict get $rc_factors slow]

read_spef -name early -coupling_reduction_factor 0 $work/slow.spef
read_spef -name late  -coupling_reduction_factor 2 $work/slow.spef
define_scene bound -mode func -liberty $slow_libs -spef_min early -spef_max late

proc bound_figures {} {
  set paths [find_timing_paths -scenes bound -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
  set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 0}]
  foreach path $paths {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return [list $worst [llength $paths]]
}

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------

# Clock tree, spares, the downlink_ready trunk and fixed cells stay as routed
set kept [dict create]
foreach net [port_trunk downlink_ready] {
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
    dict set kept [get_full_name $cell] 1
  }
}
proc resizable {inst} {
  global kept
  set name [$inst getName]
  expr {![string match clkbuf_* $name] && ![string match spare_* $name]
        && ![dict exists $kept $name] && ![$inst isFixed] && ![$inst isDoNotTouch]}
}

lassign [bound_figures] worst failing
puts $summary [format "before: worst setup %+.3f ns at the bound, %d endpoints below 0" $worst $failing]

# Resized cells and their moved wires are routed again incrementally
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers
global_route -start_incremental

set block [ord::get_db_block]
set resized [dict create]
# The late change extends the outputs of the window's elapsed count to its
# count decode in metal alone, so their registers get the larger drive in the
# base, where a flight revision cannot resize them
set change_sources {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cluster\.elapsed\[\d+\]} [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    lappend change_sources [$inst getName]
  }
}
foreach name $change_sources {
  replace_cell [get_cells $name] sg13g2_sdfrbpq_2
  dict set resized $name sg13g2_sdfrbpq_2
}
puts $summary "[llength $change_sources] registers read by the late change given drive 2"
for {set round 1} {$round <= $repair_rounds} {incr round} {
  set paths [find_timing_paths -scenes bound -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $repair_margin]
  set chosen [dict create]
  foreach path $paths {
    set previous ""
    foreach point [$path points] {
      set pin  [$point pin]
      set time [sta::time_sta_ui [$point arrival]]
      if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [[$inst getMaster] getName]
        if {[dict exists $repair_sizes $master] && [resizable $inst]
            && $time - $previous > $repair_stage_ns} {
          dict set chosen [$inst getName] [dict get $repair_sizes $master]
        }
      }
      set previous $time
    }
  }
  if {![dict size $chosen]} break
  dict for {name master} $chosen {
    replace_cell [get_cells $name] $master
    dict set resized $name $master
  }
  lassign [bound_figures] worst failing
  puts $summary [format "round %d: %d cells resized, worst setup %+.3f ns, %d endpoints below 0" \
                   $round [dict size $chosen] $worst $failing]
}

# A logic gate without a larger size that still takes more than
# repair_buffer_ns at the bound on a late path drives a long wire: one
# buffer beside it takes the wire, once, after the sizing rounds
set repair_buffer_ns   0.6
set repair_buffer_cell sg13g2_buf_8
set buffered [dict create]
set paths [find_timing_paths -scenes bound -path_delay max -group_path_count 100000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $repair_margin]
foreach path $paths {
  set previous ""
  foreach point [$path points] {
    set pin  [$point pin]
    set time [sta::time_sta_ui [$point arrival]]
    if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set master [[$inst getMaster] getName]
      if {![dict exists $repair_sizes $master] && ![string match sg13g2_buf_* $master]
          && ![string match sg13g2_inv_* $master] && ![string match *df* $master]
          && [resizable $inst] && $time - $previous > $repair_buffer_ns} {
        dict set buffered [get_full_name $pin] [$inst getName]
      }
    }
    set previous $time
  }
}
dict for {pin_name name} $buffered {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set box [[$block findInst $name] getBBox]
  set unit [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set new [insert_buffer -buffer_cell $repair_buffer_cell -net $net -location [list $x $y] -buffer_name si_buffer]
  dict set resized [get_full_name $new] $repair_buffer_cell
  puts $summary "  buffer [get_full_name $new] after $pin_name"
}
puts $summary "[dict size $buffered] buffers after gates slower than $repair_buffer_ns ns"

# ------------------------------------------------------------------------------
# Legalization and routes of the resized cells
# ------------------------------------------------------------------------------

# Only the resized cells may move; every other cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
dict for {name master} $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $build/si_repair_drc.rpt \
  -or_seed              $route_seed \
  -verbose              1
global_connect
check_placement

set antennas [check_antennas -report_file $build/si_repair_antennas.rpt]
set handle [open $build/si_repair_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

write_db $build/si_repair.odb

puts $summary "resized cells [dict size $resized], rerouted nets [dict size $touched]"
dict for {name master} $resized {
  puts $summary "  $name $master"
}
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary
if {$violations || $antennas} {
  error "si_repair: $violations router violations, $antennas antenna violations"
}
