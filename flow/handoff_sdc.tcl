# ------------------------------------------------------------------------------
# handoff_sdc.tcl
# Standalone constraints of one mode at one corner
# ------------------------------------------------------------------------------

# The block's constraints set port budgets against the clock arrival at a
# register near the mean of its tree, found by a helper outside the project.
# The hand-off copy names that arrival as a number, so it sources nothing.
source flow/settings.tcl

set database $::env(HANDOFF_DB)
set handoff  $::env(HANDOFF_DIR)
set corner   $::env(CORNER)
set mode     $::env(MODE)

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $database
read_spef $handoff/orr_$corner.spef

# The SPEF again after the constraints: once the helper has asked for an
# arrival, the timer keeps each net's reduced model, which a later load or
# driver does not reach.
set ::clock_tree_built 1
read_sdc constraints/orr_$mode.sdc
read_spef $handoff/orr_$corner.spef

set written $handoff/work/orr_${mode}_$corner.sdc
write_sdc -digits 6 $written

# ------------------------------------------------------------------------------
# Port delays as numbers
# ------------------------------------------------------------------------------

# Sign-off's timer takes the reference register's late arrival for every -max
# delay and its early arrival for every -min delay, with no common path
# credit, so the numbers follow it: inputs gain that arrival, outputs lose it.
set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}

set input      [open $written]
set lines      {}
set references {}
while {[gets $input line] >= 0} {
  if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} continue
  if {[regexp $pattern $line -> command delay middle pin rest]} {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late  [get_property [get_pins $pin] arrival_max_rise]
    regexp {get_clocks \{([^\}]*)\}} $middle -> clock
    dict set references $clock [list $pin $early $late]
    if {[regexp {(^| )-(min|max)( |$)} $middle -> - side]} {
      set sides [list $side]
    } else {
      set sides {min max}
    }
    foreach side $sides {
      switch -- $command,$side {
        set_input_delay,max  { set value [expr {$delay + $late}] }
        set_input_delay,min  { set value [expr {$delay + $early}] }
        set_output_delay,max { set value [expr {$delay - $late}] }
        set_output_delay,min { set value [expr {$delay - $early}] }
      }
      set flags [string trim [regsub -all {(^| )-(min|max)(?= |$)} $middle ""]]
      lappend lines [format "%s %.6f %s -%s %s" $command $value $flags $side $rest]
    }
    continue
  }
  lappend lines $line
}
close $input

if {![dict size $references]} {
  error "handoff_sdc: no port delay against a reference register in $written"
}

# ------------------------------------------------------------------------------
# Standalone SDC and the arrivals it holds
# ------------------------------------------------------------------------------

set output [open $handoff/orr_${mode}_$corner.sdc w]
puts $output "# [string repeat - 78]"
puts $output "# orr_${mode}_$corner.sdc"
puts $output "# Constraints of orr, mode $mode, $corner corner"
puts $output "# [string repeat - 78]"
puts $output "#"
puts $output "# Port delays count from the ideal clock edge at the clock port. Each is"
puts $output "# the budget plus the clock arrival at the register below (inputs), or the"
puts $output "# budget less that arrival (outputs), late for -max and early for -min."
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $output [format "#   %-9s early %.6f ns  late %.6f ns  at %s" $clock $early $late $pin]
}
puts $output "#"
puts $output [join $lines \n]
close $output

set table [open $handoff/work/arrival_${mode}_$corner.csv w]
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $table [format "%s,%s,%s,%.6f,%.6f,%s" $mode $corner $clock $early $late $pin]
}
close $table
