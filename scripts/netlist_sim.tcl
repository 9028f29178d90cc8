# ------------------------------------------------------------------------------
# netlist_sim.tcl
# File lists and verdicts of netlist simulations
# ------------------------------------------------------------------------------

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "variable $name is not set"
  }
  return $::env($name)
}

proc read_text {path} {
  need_file $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# ------------------------------------------------------------------------------
# File list: the kit's models read in place, the netlist and the testbench
# ------------------------------------------------------------------------------

# The SRAM models need FUNCTIONAL, which the simulation command defines.
proc write_file_list {list netlist testbench plusargs} {
  set kit    [need_env PDK_ROOT]/ihp-sg13g2/libs.ref
  set cells  $kit/sg13g2_stdcell/verilog
  set srams  $kit/sg13g2_sram/verilog
  set files  [list $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v]

  set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read_text $netlist]]]
  if {[llength $macros]} {
    lappend files $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  }
  foreach macro $macros {
    lappend files $srams/$macro.v
  }
  lappend files $netlist $testbench

  foreach path $files {
    need_file $path
  }
  write_text $list "[join [concat $files $plusargs] \n]\n"
}

# ------------------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------------------

# Passes only on exit status 0, the testbench's PASS line and no miss or error
proc run_simulation {command log} {
  set status [catch {exec sh -c "$command > $log 2>&1"}]
  set text   [read_text $log]
  foreach line [split $text \n] {
    if {[regexp {^(pass|MISS|PASS|FAIL|ERROR|cut|tied)\M} $line]} {
      puts $line
    }
  }
  if {$status} {
    fail "simulation ended with an error, see $log"
  }
  if {![regexp -line {^PASS } $text] || [regexp -line {^(MISS|FAIL|ERROR)} $text]} {
    fail "no verdict of PASS in $log"
  }
}
