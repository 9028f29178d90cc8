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

# The product's routed block passes the bound on sign-off's extraction and
# keeps its released layout, so only the compact outline is repaired.
set repair_outlines {compact}

# Late paths below this slack at the bound, on the flow's extraction at the
# slow corner (capacitance scaled, couplings doubled), are repaired. A stage
# is resized where its driver is a weak buffer or inverter and its delay at
# the bound exceeds repair_stage_ns.
set repair_margin   0.0
set repair_stage_ns 0.25
set repair_rounds   3
set repair_sizes {
  sg13g2_buf_1 sg13g2_buf_4
  sg13g2_buf_2 sg13g2_buf_4
  sg13g2_inv_1 sg13g2_inv_4
  sg13g2_inv_2 sg13g2_inv_4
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
