# ------------------------------------------------------------------------------
# flat.tcl
# Block netlist, SPEF and standalone SDC against sign-off
# ------------------------------------------------------------------------------

# The chip team's flat view of one copy: the hand-off netlist with the
# corner's SPEF and the standalone constraints of one mode, timed at its ports
# and compared with the flat sign-off, which extracted and constrained the
# layout itself.
source flow/settings.tcl
source scripts/acceptance/flat_slack.tcl

set views     $::env(VIEWS)
set mode      $::env(MODE)
set flat_mode $::env(FLAT_MODE)
set corner    $::env(CORNER)
set flat      $::env(FLAT_TIMING)
set tolerance $::env(SLACK_TOLERANCE)

if {[catch {flat_port_slacks $flat $flat_mode $corner} reference]} {
  puts "FAIL  $reference"
  exit 1
}

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $views/orr.v
link_design orr

# The SPEF after the constraints, so that the port loads reach the wires
read_sdc $views/orr_${mode}_$corner.sdc
read_spef $views/orr_$corner.spef

# ------------------------------------------------------------------------------
# Port slack against the flat sign-off
# ------------------------------------------------------------------------------

set compared 0
set faults   0
set largest  0.0
set seen     {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk}} continue
  foreach check {setup hold} {
    set slack [get_property $port [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
    set timed [expr {$slack ne "INF" && abs($slack) < 1e20}]
    if {![dict exists $reference $name $check]} {
      if {$timed} {
        puts [format "FAIL  %s %s: %.4f ns here, untimed in the flat sign-off" $name $check $slack]
        incr faults
      }
      continue
    }
    set flat_slack [dict get $reference $name $check]
    if {!$timed} {
      puts [format "FAIL  %s %s: untimed here, %.4f ns in the flat sign-off" $name $check $flat_slack]
      incr faults
      continue
    }
    set difference [expr {$slack - $flat_slack}]
    dict set seen $name $check 1
    incr compared
    if {abs($difference) > abs($largest)} {
      set largest $difference
    }
    if {abs($difference) > $tolerance} {
      puts [format "FAIL  %s %s: %.4f ns here, %.4f ns in the flat sign-off" $name $check $slack $flat_slack]
      incr faults
    }
  }
}

# Every port that the flat sign-off timed has its figure here
dict for {name checks} $reference {
  foreach check [dict keys $checks] {
    if {![dict exists $seen $name $check]} {
      puts "FAIL  $name $check timed in the flat sign-off, not here"
      incr faults
    }
  }
}

if {!$compared} {
  puts "FAIL  flat $mode $corner: no port compared"
  exit 1
}
if {$faults} {
  puts "FAIL  flat $mode $corner: $faults faults over $compared port checks"
  exit 1
}
puts [format "PASS  flat %s %s: netlist, SPEF and SDC give %d port checks within %.3f ns of sign-off, largest difference %+.4f ns" \
  $mode $corner $compared $tolerance $largest]
