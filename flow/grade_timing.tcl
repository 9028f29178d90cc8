# ------------------------------------------------------------------------------
# grade_timing.tcl
# Setup and hold of a final layout by path class, at one speed grade
# ------------------------------------------------------------------------------

# GRADE_DB is a final database (the base's finish.odb or the flight revision's
# eco.odb), GRADE_SPEF its nominal extraction, GRADE_SDC the function mode's
# constraints of the grade, GRADE_OUT the report. Each corner is timed on the
# nominal extraction scaled to the corner, as sign-off extracts it.

source flow/settings.tcl
source flow/queries.tcl
source flow/eco_timing.tcl

set out  $::env(GRADE_OUT)
set work [file rootname $out]
file mkdir $work

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(GRADE_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(GRADE_SDC)
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs
source $platform/setRC.tcl

foreach corner {slow fast} {
  scale_spef $::env(GRADE_SPEF) $work/$corner.spef [dict get $rc_factors $corner]
  read_spef -corner $corner $work/$corner.spef
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Each class is a set of report_checks arguments; a path may fall in more than
# one class, and "all" counts every endpoint once.
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] -filter "direction == input && name == GATE"]
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
# Step selects that drive a load: the flight revision's; in the base every
# spare output is open and the class is left out
set step_selects {}
foreach pin [get_pins -quiet spare_change_mux2_1_*/X] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend step_selects $pin
  }
}

set classes [list \
  update       [list -to [get_pins u_cluster.centroid_*/D]] \
  downlink_ready [list -from [get_ports downlink_ready]] \
  clock_gates  [list -to $gate_pins] \
  sram_inputs  [list -to $sram_inputs] \
  sram_outputs [list -through $sram_outputs] \
  sample_in    [list -from [get_ports sample_*]] \
  downlink_out [list -to [get_ports downlink_*]] \
  all          {}]
if {[llength $step_selects]} {
  lappend classes step_selects [list -through $step_selects -to [get_pins u_cluster.centroid_*/D]]
}

# Worst slack, total negative slack and failing endpoints of a class
proc class_figures {scene delay arguments} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay {*}$arguments \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
  set worst ""
  set tns 0.0
  set failing 0
  set seen [dict create]
  foreach path $paths {
    set endpoint [get_full_name [$path pin]]
    if {[dict exists $seen $endpoint]} continue
    dict set seen $endpoint 1
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    error "grade_timing: no path in class with $arguments"
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $tns] $failing [dict size $seen]]
}

set report [open $out w]
puts $report "# [file tail $out]: $::env(GRADE_DB), $::env(GRADE_SDC)"
puts $report "# extracted wires at nominal RC scaled to each corner, propagated clocks; times in ns"
puts $report [format "%-15s %-5s %-5s %8s %10s %8s %9s" class scene check wns tns failing endpoints]
foreach {name arguments} $classes {
  foreach {scene delay check} {slow max setup fast min hold} {
    lassign [class_figures $scene $delay $arguments] wns tns failing endpoints
    puts $report [format "%-15s %-5s %-5s %8.3f %10.3f %8d %9d" $name $scene $check $wns $tns $failing $endpoints]
  }
  if {$arguments ne ""} {
    report_checks -scenes slow -path_delay max {*}$arguments -format full_clock_expanded \
      -fields {slew capacitance fanout} > $work/$name.setup.rpt
  }
}
close $report
puts "grade_timing: wrote $out"
