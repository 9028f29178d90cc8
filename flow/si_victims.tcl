# ------------------------------------------------------------------------------
# si_victims.tcl
# Failing paths at the crosstalk bound and their largest couplings
# ------------------------------------------------------------------------------

# Same inputs as si_timing.tcl, with SI_PATHS the number of worst endpoints
# to read (setup at the slow corner, hold at the fast one, as SI_CHECK says).
# For each net on those paths it lists the path's delay through the net
# nominal and at the bound, and the net's largest couplings by net pair.

source flow/settings.tcl

set corner $::env(SI_CORNER)
set out    $::env(SI_OUT)
set check  $::env(SI_CHECK)
set count  [expr {[info exists ::env(SI_PATHS)] ? $::env(SI_PATHS) : 10}]
set delay  [expr {$check eq "setup" ? "max" : "min"}]
file mkdir [file dirname $out]

set spef $::env(SI_SPEF)
if {[info exists ::env(SI_CAP_SCALE)] && $::env(SI_CAP_SCALE) ne ""} {
  set scaled [file rootname $out].spef
  set input  [open $spef]
  set output [open $scaled w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name]} {
      set line "*C_UNIT [format %.6g [expr {$scale * $::env(SI_CAP_SCALE)}]] $name"
    }
    puts $output $line
  }
  close $input
  close $output
  set spef $scaled
}

set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(SI_DB)
set ::clock_tree_built 1
read_sdc -mode mode $::env(SI_SDC)
source $platform/setRC.tcl

read_spef -name nominal $spef
read_spef -name early -coupling_reduction_factor 0 $spef
read_spef -name late  -coupling_reduction_factor 2 $spef
define_scene nominal -mode mode -liberty $libs -spef nominal
define_scene bound   -mode mode -liberty $libs -spef_min early -spef_max late

# ------------------------------------------------------------------------------
# Worst paths at the bound
# ------------------------------------------------------------------------------

set report [open $out w]
puts $report "# [file tail $out]: $::env(SI_DB), $spef, $::env(SI_SDC), $corner corner, $check"
set paths [find_timing_paths -scenes bound -path_delay $delay -group_path_count $count \
             -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.2]
set victims [dict create]
foreach path $paths {
  set endpoint [get_full_name [$path pin]]
  set bound [sta::time_sta_ui [$path slack]]
  set nominal_path [lindex [find_timing_paths -scenes nominal -path_delay $delay -to [$path pin] \
                              -group_path_count 1 -slack_max 1e30] 0]
  set nominal [sta::time_sta_ui [$nominal_path slack]]
  puts $report ""
  puts $report [format "endpoint %s  bound %+.3f  nominal %+.3f  cost %.3f" $endpoint $bound $nominal [expr {$nominal - $bound}]]
  set previous ""
  foreach point [$path points] {
    set pin [$point pin]
    set time [sta::time_sta_ui [$point arrival]]
    if {[$pin is_driver]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set name [get_full_name $net]
        dict set victims $name 1
        puts $report [format "  %-60s %8.3f  driver %s" $name $time [get_full_name $pin]]
      }
    }
  }
}
report_checks -scenes bound -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > [file rootname $out].paths.rpt
report_checks -scenes nominal -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > [file rootname $out].nominal.rpt

# ------------------------------------------------------------------------------
# Couplings of the nets on those paths
# ------------------------------------------------------------------------------

# Couplings by net pair need the file read again with them kept
read_spef -keep_capacitive_coupling $spef
puts $report ""
puts $report "# couplings of [dict size $victims] nets on the paths, fF"
foreach name [dict keys $victims] {
  puts $report ""
  puts $report "net $name"
  sta::redirect_string_begin
  report_net_couplings -digits 2 [get_nets $name]
  puts -nonewline $report [sta::redirect_string_end]
}
close $report
puts "si_victims: wrote $out"
