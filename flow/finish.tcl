# ------------------------------------------------------------------------------
# finish.tcl
# Fillers, final views and extracted timing of the routed block
# ------------------------------------------------------------------------------

set stage_input si_hold2
set ::clock_tree_built 1
source flow/read_design.tcl

set final $build/final
file mkdir $final

# ------------------------------------------------------------------------------
# Fillers and supplies
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

write_db      $build/finish.odb
write_def     $final/orr.def
write_verilog -remove_cells $filler_cells $final/orr.v

# ------------------------------------------------------------------------------
# Extracted timing, both modes at both corners
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $final/orr.spef
read_spef  $final/orr.spef

set reports $build/finish
file mkdir $reports

set scenes {slow fast slow_shift fast_shift}
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} > $reports/$scene.setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack > $reports/$scene.hold.rpt
}
report_clock_skew > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt
report_cell_usage  > $reports/cells.rpt

set summary [open $reports/summary.rpt w]
puts $summary "extracted wires at nominal RC, propagated clocks; times in ns"
foreach scene $scenes {
  puts $summary [format "%-10s  setup wns %7.3f  tns %9.3f  hold wns %7.3f  tns %9.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
