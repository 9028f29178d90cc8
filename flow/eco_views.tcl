# ------------------------------------------------------------------------------
# eco_views.tcl
# Database, netlist and timing of the spliced flight layout
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/queries.tcl
source flow/eco_queries.tcl
source flow/eco_timing.tcl

set eco_build $::env(ECO_BUILD)
set reports   $eco_build/reports
set final     $eco_build/final
file mkdir $reports

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_def $final/orr.def

set ::clock_tree_built 1
read_sdc -mode func $func_sdc
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs
read_sdc -mode shift constraints/orr_shift.sdc
define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs
source $platform/setRC.tcl

set block [ord::get_db_block]

write_db      $eco_build/eco.odb
write_verilog -remove_cells $filler_cells $final/orr.v

# ------------------------------------------------------------------------------
# Extracted timing, both modes at both corners
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $final/orr.spef
read_corner_spefs $final/orr.spef eco

set update [report_update_path $reports/update_path_eco.rpt]
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} > $reports/$scene.setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack > $reports/$scene.hold.rpt
}

# Paths through the step selects and into the count
proc read_lines {file} {
  set handle [open $file]
  set lines  [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

set selects [read_lines $reports/selects.txt]
report_checks -scenes slow -path_delay max -through [get_pins [lmap name $selects { string cat $name /X }]] \
  -group_path_count 3 -fields {slew capacitance fanout} > $reports/step_select.setup.rpt
set counts [read_lines $reports/count_registers.txt]
set count_pins [get_pins [lmap name $counts { string cat $name /D }]]
report_checks -scenes fast -path_delay min -to $count_pins -group_path_count 6 > $reports/count.hold.rpt
report_checks -scenes slow -path_delay min -to $count_pins -group_path_count 6 > $reports/count_slow.hold.rpt
set count_hold [tcl::mathfunc::min {*}[lmap pin $count_pins { get_property $pin slack_min }]]

report_clock_skew > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt
report_cell_usage  > $reports/cells.rpt

# ------------------------------------------------------------------------------
# Summary against the base
# ------------------------------------------------------------------------------

set handle [open $reports/base_slack.txt]
set base [dict create]
foreach line [split [string trim [read $handle]] \n] {
  dict set base [lindex $line 0] [lrange $line 1 end]
}
close $handle

set summary [open $reports/summary.rpt w]
puts $summary "extracted wires scaled to each corner's RC, propagated clocks; times in ns; base in brackets"
foreach scene $scenes {
  lassign [dict get $base $scene] base_setup base_hold
  puts $summary [format "%-10s  setup wns %7.3f (%7.3f)  tns %9.3f  hold wns %7.3f (%7.3f)  tns %9.3f" $scene \
    [worst_slack -max -scene $scene] $base_setup [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] $base_hold [total_negative_slack -min -scene $scene]]
}
puts $summary [format "update path slack %.3f (%.3f)" $update [dict get $base update]]
puts $summary [format "count register hold slack %.3f, worst of every scene" $count_hold]
close $summary
