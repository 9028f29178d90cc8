# ------------------------------------------------------------------------------
# timing.tcl
# Port timing of the four copies at one corner
# ------------------------------------------------------------------------------

# One corner a session, as the block's views were written. The Liberty model
# is timed with the specification's budgets and compared, pin by pin, with
# the flat sign-off's slack on the same port of the block.
source flow/settings.tcl

set views     $::env(VIEWS)
set work      $::env(ACCEPTANCE_DIR)
set corner    $::env(CORNER)
set func_mode $::env(FUNC_MODE)
set flat      $::env(FLAT_TIMING)
set tolerance $::env(SLACK_TOLERANCE)

read_liberty [lindex [set ${corner}_libs] 0]
read_liberty $views/orr_$corner.lib
read_db $work/floorplan.odb

# ------------------------------------------------------------------------------
# Constraints at the grade's period, with the block's clock arrival at this
# corner
# ------------------------------------------------------------------------------

set clk_period $::env(CLK_PERIOD)

set arrivals [open $views/orr_clock_arrival.csv]
gets $arrivals
while {[gets $arrivals line] >= 0} {
  lassign [split $line ,] mode row_corner clock early late
  if {$mode eq $func_mode && $row_corner eq $corner} {
    dict set arrival $clock [list $early $late]
  }
}
close $arrivals
if {![info exists arrival]} {
  puts "FAIL  no clock arrival of mode $func_mode at the $corner corner in $views/orr_clock_arrival.csv"
  exit 1
}
lassign [dict get $arrival clk]      core_early core_late
lassign [dict get $arrival ring_clk] ring_early ring_late

read_sdc scripts/acceptance/acceptance_top.sdc

# ------------------------------------------------------------------------------
# Flat sign-off slack of each block port
# ------------------------------------------------------------------------------

source scripts/acceptance/flat_slack.tcl
if {[catch {flat_port_slacks $flat func $corner} reference]} {
  puts "FAIL  $reference"
  exit 1
}

# ------------------------------------------------------------------------------
# Model slack at each copy's pins
# ------------------------------------------------------------------------------

# Pins left out of the comparison. The clock pins carry no budget. The block
# bounds each reset by one period of its clock with the clock latency left
# out, which the model cannot follow, because it folds the latency into the
# reset pin's own setup arc. The top times the resets as plain inputs of their
# clock instead, so its slack exceeds the flat one by the capture latency less
# the setup uncertainty, about 1.1 ns on rst_n at the slow corner.
set left_out {clk ring_clk rst_n ring_rst_n}

proc model_slacks {port check} {
  set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
  set slacks   {}
  foreach copy {0 1 2 3} {
    set slack [get_property [get_pins u_beam$copy/$port] $property]
    if {$slack ne "INF" && abs($slack) < 1e20} {
      lappend slacks $slack
    }
  }
  return $slacks
}

set results [open $work/slack_$corner.csv w]
puts $results "corner,pin,check,flat_ns,model_worst_ns,model_best_ns,difference_ns"
set compared 0
set faults   0
set largest  0.0
foreach term [[[ord::get_db] findMaster orr] getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set port [$term getName]
  foreach check {setup hold} {
    set slacks [model_slacks $port $check]
    set timed  [dict exists $reference $port $check]
    if {!$timed && ![llength $slacks]} {
      puts "NOTE  $port $check untimed in both, as function mode holds it constant"
      continue
    }
    if {$port in $left_out} {
      if {[llength $slacks]} {
        puts [format "NOTE  %s %s left out: model %.4f ns, flat %s" $port $check \
          [tcl::mathfunc::min {*}$slacks] [expr {$timed ? [format "%.4f ns" [dict get $reference $port $check]] : "untimed"}]]
        if {[tcl::mathfunc::min {*}$slacks] < 0} {
          puts [format "FAIL  %s %s: negative slack at the top" $port $check]
          incr faults
        }
      }
      continue
    }
    if {!$timed || [llength $slacks] != 4} {
      puts "FAIL  $port $check: flat [expr {$timed ? [dict get $reference $port $check] : "untimed"}], model timed on [llength $slacks] copies"
      incr faults
      continue
    }
    set worst      [tcl::mathfunc::min {*}$slacks]
    set best       [tcl::mathfunc::max {*}$slacks]
    set flat_slack [dict get $reference $port $check]
    set difference [expr {$worst - $flat_slack}]
    puts $results [format "%s,%s,%s,%.4f,%.4f,%.4f,%.4f" $corner $port $check $flat_slack $worst $best $difference]
    incr compared
    if {abs($difference) > abs($largest)} {
      set largest $difference
    }
    if {abs($difference) > $tolerance} {
      puts [format "FAIL  %s %s: model %.4f ns, flat %.4f ns" $port $check $worst $flat_slack]
      incr faults
    }
    if {$worst < 0} {
      puts [format "FAIL  %s %s: negative slack %.4f ns at the top" $port $check $worst]
      incr faults
    }
  }
}
close $results

# Every flat port figure has its model figure
dict for {port checks} $reference {
  if {$port in $left_out} continue
  if {![llength [get_pins -quiet u_beam0/$port]]} {
    puts "FAIL  $port timed flat, no such pin on the model"
    incr faults
  }
}

if {!$compared} {
  puts "FAIL  $corner: no port compared"
  exit 1
}
if {$faults} {
  puts "FAIL  timing $corner: $faults faults over $compared port checks"
  exit 1
}
puts [format "PASS  timing %s: %d port checks within %.3f ns of flat, largest difference %+.4f ns" \
  $corner $compared $tolerance $largest]
