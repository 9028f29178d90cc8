# ------------------------------------------------------------------------------
# rtl_eqcheck.tcl
# Proves two RTL versions of a module equal with eqcheck
# ------------------------------------------------------------------------------

# Words: top module, golden file list, candidate file list, working folder
lassign $argv top golden_list candidate_list folder

# The views of the layout flow
source flow/settings.tcl
set libs $slow_libs

# eqcheck refuses a path through a symbolic link, and inputs in its own folder
file mkdir $folder
set work   [exec realpath $folder]
set inputs $work/inputs
file delete -force $inputs
foreach side {golden candidate} {
  file delete -force $work/job_$side.yaml $work/report_$side.json $work/eqcheck_$side.log
}
file mkdir $inputs

set lib_words {}
foreach lib $libs {
  file copy $lib $inputs
  lappend lib_words --lib $lib
}

# ------------------------------------------------------------------------------
# References of both versions, and a netlist of the candidate
# ------------------------------------------------------------------------------

# eqcheck takes word-level cells only on its golden side. The candidate is
# therefore synthesized, with every register kept, and each reference is proved
# against that netlist from reset. Together the two proofs give the golden and
# the candidate the same outputs and macro pins in every cycle after reset.
exec gatesyn ref --top $top {*}$lib_words --findings $inputs/golden_findings.txt \
  -o $inputs/golden.v -f $golden_list >@ stdout 2>@ stderr
exec gatesyn ref --top $top {*}$lib_words --findings $inputs/candidate_findings.txt \
  -o $inputs/candidate.v -f $candidate_list >@ stdout 2>@ stderr

set handle  [open $candidate_list]
set sources {}
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {//.*|#.*} $line {}]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $handle

set commands [list "set_thread_count 4"]
foreach lib $libs {
  lappend commands "read_liberty $lib"
}
lappend commands \
  "set_design_rules -same_polarity" \
  "set_register_policy keep" \
  "set_keep_registers" \
  "read_rtl -top $top $sources" \
  "link_design $top" \
  "synthesize -stages $inputs/stages" \
  "write_netlist $inputs/netlist.v"
exec gatesyn -e {*}$commands > $work/synth.log 2>@ stderr

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

set liberty [join [lmap lib $libs { format "'inputs/%s'" [file tail $lib] }] ", "]

set handle   [open tools/rtl_eqcheck_job.yaml]
set template [read $handle]
close $handle

# Only exit 0 is a pass: 1 is a difference, 2 no answer, 3 to 5 refused input
cd $work
set failed 0
foreach side {golden candidate} {
  set job [string map [list @REFERENCE@ inputs/$side.v @TOP@ $top @LIBERTY@ $liberty @SIDE@ $side] $template]
  set handle [open job_$side.yaml w]
  puts -nonewline $handle $job
  close $handle

  set status [catch {exec eqcheck --config job_$side.yaml >@ stdout 2>@ stderr} message]
  if {$status} {
    puts stderr "rtl_eqcheck.tcl: the $side RTL against the candidate's netlist did not pass: $message"
    set failed 1
  } else {
    puts "rtl_eqcheck.tcl: the $side RTL against the candidate's netlist passed"
  }
}

if {$failed} {
  puts stderr "FAIL $top: $golden_list and $candidate_list are not proved equal"
  exit 1
}
puts "PASS $top: $golden_list and $candidate_list proved equal from reset"
