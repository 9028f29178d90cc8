# ------------------------------------------------------------------------------
# global_route.tcl
# Global routes, congestion and timing on routed estimates
# ------------------------------------------------------------------------------

set stage_input cts
set ::clock_tree_built 1
source flow/read_design.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
define_scene fast -mode func -liberty $fast_libs

# Metal2 carries most pin access beside the rails, so it keeps the most room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $signal_layers

global_route -congestion_report_file $build/global_route_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental
global_connect

write_db $build/global_route.odb

estimate_parasitics -global_routing
set reports $build/global_route
file mkdir $reports
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack > $reports/$scene.setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack > $reports/$scene.hold.rpt
}
set summary [open $reports/summary.rpt w]
puts $summary "func mode, global routes, propagated clocks; times in ns"
foreach scene {slow fast} {
  puts $summary [format "%-5s  setup wns %7.3f  tns %9.3f  hold wns %7.3f  tns %9.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
