# ------------------------------------------------------------------------------
# scan_shift_sim.tcl
# Shift simulation of every scan chain of a netlist
# ------------------------------------------------------------------------------

# Reads SCAN_NETLIST, the chain table SCAN_REPORT that scan stitching writes,
# CHECK_BUILD, SIMULATION (the simulation command) and SIMULATION_FILES (the
# file list that it reads). SCAN_CUT=1 ties the first scan input of the netlist
# low in a copy, which must fail.

source [file join [file dirname [info script]] netlist_sim.tcl]

set netlist [need_env SCAN_NETLIST]
set report  [need_env SCAN_REPORT]
set build   [need_env CHECK_BUILD]
set command [need_env SIMULATION]
set list    [need_env SIMULATION_FILES]

# ------------------------------------------------------------------------------
# Chains: 0 to 7 on clk, 8 on ring_clk
# ------------------------------------------------------------------------------

set lengths {}
foreach line [split [read_text $report] \n] {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock length]} {
    set wanted [expr {$chain < 8 ? "clk" : "ring_clk"}]
    if {$chain != [llength $lengths] || $clock ne $wanted} {
      fail "chain table $report: chain $chain on $clock out of order"
    }
    lappend lengths $length
  }
}
if {[llength $lengths] != 9} {
  fail "chain table $report holds [llength $lengths] chains, 9 planned"
}

set text  [read_text $netlist]
set flops [regexp -all -line {^\s*sg13g2_sdf\w+\s} $text]
set total [tcl::mathop::+ {*}$lengths]
if {$flops != $total} {
  fail "$netlist has $flops scan flip-flops, the chains $total"
}
puts "chains  $lengths, $total scan flip-flops in $netlist"

# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------

set log $build/scan_shift.log
if {[info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT)} {
  if {![regexp -indices {\.SCD\([^)]*\)} $text cut]} {
    fail "no scan input to cut in $netlist"
  }
  set start [string last sg13g2_sdf $text [lindex $cut 0]]
  regexp -start $start {\Asg13g2_sdf\w+\s+(\S+)} $text -> victim
  set netlist $build/scan_cut.v
  set log     $build/scan_cut.log
  write_text $netlist [string replace $text {*}$cut ".SCD(1'b0)"]
  puts "cut  scan input of $victim tied low in $netlist"
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

set plusargs {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend plusargs "+chain_length_$chain=[lindex $lengths $chain]"
}
write_file_list $list $netlist [file join [file dirname [info script]] scan_shift_tb.sv] $plusargs
run_simulation $command $log
