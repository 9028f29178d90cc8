# ------------------------------------------------------------------------------
# detailed_route.tcl
# Detailed routes on Metal2 to Metal5 and their checks
# ------------------------------------------------------------------------------

set stage_input global_route
set ::clock_tree_built 1
source flow/read_design.tcl

set_routing_layers -signal $signal_layers

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $build/detailed_route_drc.rpt \
  -or_seed              $route_seed \
  -verbose              1

write_db $build/detailed_route.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $build/detailed_route_antennas.rpt]

# Each violation of the router's report starts with its rule name
set handle [open $build/detailed_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

set summary [open $build/detailed_route.rpt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary
