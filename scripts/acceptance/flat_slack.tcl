# ------------------------------------------------------------------------------
# flat_slack.tcl
# Port slack of the flat sign-off, read from its tables
# ------------------------------------------------------------------------------

# Each line of the sign-off's slack table holds the worst path to one
# endpoint: an input port counts where it starts that path, an output port
# where it ends it. Returns {port {setup slack hold slack}} for one mode at
# one corner.
proc flat_port_slacks {folder mode corner} {
  set found [glob -nocomplain -type d $folder/timing/$mode/${corner}_*]
  if {[llength $found] != 1} {
    error "no flat timing of mode $mode at the $corner corner under $folder"
  }
  set table [open [lindex $found 0]/sta.tsv]
  set slacks {}
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side type - slack endpoint startpoint
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$type in {"output setup" "output hold"}} {
      set port $endpoint
    } elseif {$type in {setup hold} && [regexp {^[a-z_]+(\[\d+\])?$} $startpoint]} {
      set port $startpoint
    } else {
      continue
    }
    if {![dict exists $slacks $port $check] || $slack < [dict get $slacks $port $check]} {
      dict set slacks $port $check $slack
    }
  }
  close $table
  if {![dict size $slacks]} {
    error "no port slack in [lindex $found 0]/sta.tsv"
  }
  return $slacks
}
