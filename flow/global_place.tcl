# ------------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement and the early design checks
# ------------------------------------------------------------------------------

set stage_input pdn
source flow/read_design.tcl

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full > $build/global_place_paths.rpt
report_tns > $build/global_place_slack.rpt
report_wns >> $build/global_place_slack.rpt

write_db $build/global_place.odb

# ------------------------------------------------------------------------------
# Checks: constraints
# ------------------------------------------------------------------------------

tee -variable shift_constraints {read_sdc -mode shift constraints/orr_shift.sdc}
define_scene slow_shift -mode shift -liberty $slow_libs

set faults {}

# A constraint whose objects match nothing warns while it is read
foreach mode {func shift} {
  foreach line [split [set ${mode}_constraints] \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend faults "$mode constraints: $line"
    }
  }
}

# Every endpoint is timed in both modes
foreach mode {func shift} {
  set_mode $mode
  tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock}
  if {[regexp {Warning|WARNING} $unconstrained]} {
    lappend faults "$mode timing: [string trim $unconstrained]"
  }
}
set_mode func

# ------------------------------------------------------------------------------
# Checks: macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name: outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name: off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macro $name: overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Checks: supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a $kind net"
    }
  }
}
# Cells join the rails only once legalized, so the grid is checked alone here
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set report [open $build/global_place_checks.rpt w]
puts $report "constraints, endpoints, macros and supplies: [llength $faults] faults"
foreach fault $faults {
  puts $report $fault
}
close $report

if {[llength $faults]} {
  error "[llength $faults] faults, listed in $build/global_place_checks.rpt"
}
