# ------------------------------------------------------------------------------
# cts.tcl
# Clock trees, then setup and hold repair at both corners
# ------------------------------------------------------------------------------

set stage_input detailed_place
source flow/read_design.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
define_scene fast -mode func -liberty $fast_libs

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The library's fanout limit of 8 binds the leaves too
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Port budgets now count from the trees' mean arrival
set ::clock_tree_built 1
source constraints/orr_func.sdc

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# SRAM inputs need hold at the slow corner too, so hold is aimed 0.1 ns past
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_connect
check_placement

write_db      $build/cts.odb
write_verilog $build/cts.v

estimate_parasitics -placement
set reports $build/cts
file mkdir $reports
report_clock_skew > $reports/skew.rpt
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack > $reports/$scene.setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack > $reports/$scene.hold.rpt
}
set summary [open $reports/summary.rpt w]
puts $summary "func mode, placed wires, propagated clocks; times in ns"
foreach scene {slow fast} {
  puts $summary [format "%-5s  setup wns %7.3f  tns %9.3f  hold wns %7.3f  tns %9.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
