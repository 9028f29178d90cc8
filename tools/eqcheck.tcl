# ------------------------------------------------------------------------------
# eqcheck.tcl
# Runs eqcheck on a flow netlist against the RTL
# ------------------------------------------------------------------------------

# Words: netlist, synthesis stages, working folder, RTL file list
lassign $argv netlist stages folder file_list

# The views of the layout flow
source flow/settings.tcl
set libs $slow_libs

# eqcheck refuses a path through a symbolic link, and inputs in its own folder
file mkdir $folder
set work   [exec realpath $folder]
set inputs $work/inputs
file delete -force $inputs $work/job.yaml $work/report.json $work/eqcheck.log
file mkdir $inputs

# ------------------------------------------------------------------------------
# Reference without the scan outputs, which the RTL ties low
# ------------------------------------------------------------------------------

set lib_words {}
foreach lib $libs {
  file copy $lib $inputs
  lappend lib_words --lib $lib
}
exec gatesyn ref --top orr {*}$lib_words --remove-port scan_out \
  --findings $inputs/findings.txt -o $inputs/reference.v -f $file_list \
  >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ------------------------------------------------------------------------------

set handle [open $netlist]
set text   [read $handle]
close $handle

set header_end [string first ";" $text [string first "module orr" $text]]
set header     [string range $text 0 $header_end]
set body       [string range $text [expr {$header_end + 1}] end]
regsub {,\s*scan_out\s*(?=[,)])} $header {} header
regsub {\(\s*scan_out\s*,} $header {(} header
if {![regsub {\moutput\s+\[8:0\]\s+scan_out\s*;} $body {wire [8:0] scan_out;} body]} {
  error "eqcheck.tcl: no scan_out output in $netlist"
}

set handle [open $inputs/netlist.v w]
puts -nonewline $handle "$header$body"
close $handle

file copy $stages $inputs/stages

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

set liberty [join [lmap lib $libs { format "'inputs/%s'" [file tail $lib] }] ", "]

set handle [open tools/eqcheck_job.yaml]
set job    [read $handle]
close $handle
set job [string map [list @LIBERTY@ $liberty] $job]
set handle [open $work/job.yaml w]
puts -nonewline $handle $job
close $handle

# Only exit 0 is a pass: 1 is a difference, 2 no answer, 3 to 5 refused input
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
  puts stderr "eqcheck did not pass: $message"
  exit 1
}
