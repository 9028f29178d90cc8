# ------------------------------------------------------------------------------
# detailed_place.tcl
# Repair, legal placement and placed timing in both modes
# ------------------------------------------------------------------------------

set stage_input stitch_scan
source flow/read_design.tcl

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# Every switching port meets a buffer of its own, so that the chip top sees
# one known input and one known driver at each pin
buffer_ports

estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
improve_placement
global_connect
check_placement -verbose

write_db      $build/detailed_place.odb
write_def     $build/detailed_place.def
write_verilog $build/detailed_place.v

# ------------------------------------------------------------------------------
# Placed timing at the slow corner, both modes
# ------------------------------------------------------------------------------

read_sdc -mode shift constraints/orr_shift.sdc
define_scene slow_shift -mode shift -liberty $slow_libs
estimate_parasitics -placement

set reports $build/detailed_place
file mkdir $reports

foreach scene {slow slow_shift} {
  report_checks -scenes $scene -path_delay max -group_path_count 20 -sort_by_slack \
    -format full -fields {slew capacitance fanout} > $reports/$scene.setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -format full \
    > $reports/$scene.hold.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 200 -sort_by_slack \
    -format end > $reports/$scene.endpoints.rpt
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt
report_cell_usage  > $reports/cells.rpt

set summary [open $reports/summary.rpt w]
puts $summary "slow corner, placed wires, ideal clocks; times in ns"
foreach scene {slow slow_shift} {
  puts $summary [format "%-10s  setup wns %7.3f  tns %9.3f  hold wns %7.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene]]
}
close $summary
