# ------------------------------------------------------------------------------
# global_route.tcl
# Global routes, repair on routed estimates, antenna cells
# ------------------------------------------------------------------------------

set stage_input cts
set ::clock_tree_built 1
source flow/read_design.tcl

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers

# Nets that the late change rewires on the spares stay on Metal2 to Metal4:
# the update adders' kept difference nets, the copies of the elapsed count,
# the spares' tie-offs and the spare flip-flops' outputs. Its routes then
# leave Via4 and above as the base has them.
source flow/eco_queries.tcl
source $::env(ROUTER_HOOKS)

set block [ord::get_db_block]
set rewired {}
foreach net [$block getNets] {
  set name [plain_name [$net getName]]
  if {[regexp {^u_cluster\.g_candidate\[\d+\]\.u_step_[iq]\.difference\[\d+\]$} $name]
      || [string match spare_tie_* $name]} {
    lappend rewired $net
  }
}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string match spare_* $name] && [is_register $inst]} {
    lappend rewired [[$inst findITerm Q] getNet]
  }
  if {[regexp {^u_cluster\.elapsed\[\d+\]} $name] && [is_register $inst]} {
    foreach copy [signal_nets [[$inst findITerm Q] getNet]] {
      lappend rewired [lindex $copy 0]
    }
  }
}
route_nets_within $rewired $rewired_layers
puts "global_route: [llength $rewired] nets on $rewired_layers"

file delete $build/global_route_congestion.rpt
global_route -congestion_report_file $build/global_route_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold $sram_repair_hold_uncertainty [get_pins [find_macro_clock_pins]]
# downlink_ready loads registers clocked before and after the mean arrival
# that its budget counts from; hold delay goes on the late branches only,
# never on the trunk ahead of the setup-critical early ones
set_dont_touch [port_trunk downlink_ready]
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [port_trunk downlink_ready]
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes go in now, so that detailed routing starts from legal places
repair_antennas $antenna_cell -ratio_margin 10
detailed_placement
global_route -start_incremental
tee -variable route_messages {global_route -end_incremental}
global_connect
check_placement

set antennas [check_antennas -report_file $build/global_route_antennas.rpt]

write_db $build/global_route.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Edges over their adjusted capacity, as the last incremental route left them
set overflow 0
regexp {(\d+) gcell edges exceed the adjusted capacity} $route_messages -> overflow

estimate_parasitics -global_routing
set reports $build/global_route
file mkdir $reports

set scenes {slow fast slow_shift fast_shift}
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack > $reports/$scene.setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack > $reports/$scene.hold.rpt
}
report_design_area > $reports/area.rpt

set summary [open $reports/summary.rpt w]
puts $summary "global routes, propagated clocks; times in ns"
foreach scene $scenes {
  puts $summary [format "%-10s  setup wns %7.3f  tns %9.3f  hold wns %7.3f  tns %9.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts $summary "gcell edges over adjusted capacity $overflow"
puts $summary "antenna violations on global routes $antennas"
close $summary
