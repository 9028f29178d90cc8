# ------------------------------------------------------------------------------
# run.tcl
# Acceptance of one revision's views by the four-copy top
# ------------------------------------------------------------------------------

# Every step runs, even after a failed one, so that one run shows every fault.
# The make file passes the command lines of the layout tool and of Python.
set revision  $::env(REVISION)
set views     $::env(VIEWS)
set flat      $::env(FLAT_TIMING)
set work      $::env(ACCEPTANCE_DIR)
set corners   $::env(CORNERS)
set layout    $::env(LAYOUT)
set python    $::env(PYTHON)
set grade     $::env(GRADE)
set func_mode $::env(FUNC_MODE)

# The speed grade sets the top's clk period and the function mode of the views
if {![string is double -strict $::env(CLK_PERIOD)] || $func_mode eq ""} {
  puts "FAIL  grade $grade: no clk period or function mode"
  puts "ACCEPTANCE FAIL $revision at $grade MHz: $work"
  exit 1
}

file mkdir $work
set ::env(GDS)            $views/orr.gds
set ::env(GDS_PINS)       $work/gds_pins.csv
set ::env(ACCEPTANCE_DIR) $work

# A step passes on exit 0 and a PASS line of its own; its PASS, FAIL and NOTE
# lines are shown, and a step that stops without a verdict fails.
set failed 0
proc step {name command} {
  global work failed
  set log  $work/$name.log
  set code [catch {exec {*}$command > $log 2>@1}]
  set input [open $log]
  set lines [split [read $input] \n]
  close $input
  set verdicts [lsearch -all -inline -regexp $lines {^(PASS|FAIL|NOTE)  }]
  foreach line $verdicts {
    puts $line
  }
  if {$code || ![llength [lsearch -all -regexp $verdicts {^PASS  }]]} {
    if {![llength [lsearch -all -regexp $verdicts {^FAIL  }]]} {
      puts "FAIL  $name stopped without a verdict, see $log"
    }
    set failed 1
  }
}

step gds_pins  [list {*}$python scripts/acceptance/gds_pins.py]
step pins      [list {*}$layout scripts/acceptance/pins.tcl]
step floorplan [list {*}$layout scripts/acceptance/floorplan.tcl]
foreach corner $corners {
  set ::env(CORNER) $corner
  step timing_$corner [list {*}$layout scripts/acceptance/timing.tcl]
  # Mode of the hand-off SDC, and the sign-off's name of that mode
  foreach {mode flat_mode} [list $func_mode func shift shift] {
    set ::env(MODE)      $mode
    set ::env(FLAT_MODE) $flat_mode
    step flat_${mode}_$corner [list {*}$layout scripts/acceptance/flat.tcl]
  }
}

# ------------------------------------------------------------------------------
# Port timing by group: flat and model slack, largest difference
# ------------------------------------------------------------------------------

set groups {
  sample_*        samples
  ring_in_*       "ring in"
  ring_out_*      "ring out"
  downlink_ready  "downlink ready"
  downlink_*      "downlink out"
  scan_in*        "scan in"
  scan_out*       "scan out"
}

set summary {}
foreach corner $corners {
  if {![file exists $work/slack_$corner.csv]} continue
  set input [open $work/slack_$corner.csv]
  gets $input
  while {[gets $input line] >= 0} {
    lassign [split $line ,] - pin check flat_slack model_slack - difference
    foreach {pattern group} $groups {
      if {[string match $pattern $pin]} break
    }
    set key [list $group $check $corner]
    if {![dict exists $summary $key]} {
      dict set summary $key [list $flat_slack $model_slack $difference 0]
    }
    lassign [dict get $summary $key] worst_flat worst_model largest count
    dict set summary $key [list [expr {min($worst_flat, $flat_slack)}] [expr {min($worst_model, $model_slack)}] \
      [expr {abs($difference) > abs($largest) ? $difference : $largest}] [incr count]]
  }
  close $input
}

set table [open $work/summary.txt w]
set header [format "%-15s %-6s %-5s %5s %10s %10s %11s" group check corner pins flat_ns model_ns largest_ns]
puts $table $header
foreach {pattern group} $groups {
  foreach check {setup hold} {
    foreach corner $corners {
      set key [list $group $check $corner]
      if {![dict exists $summary $key]} continue
      lassign [dict get $summary $key] worst_flat worst_model largest count
      puts $table [format "%-15s %-6s %-5s %5d %10.3f %10.3f %+11.4f" $group $check $corner $count $worst_flat $worst_model $largest]
    }
  }
}
close $table

if {$failed} {
  puts "ACCEPTANCE FAIL $revision at $grade MHz: $work"
  exit 1
}
puts "ACCEPTANCE PASS $revision at $grade MHz: $work/summary.txt"
