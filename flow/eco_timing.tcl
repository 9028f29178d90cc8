# ------------------------------------------------------------------------------
# eco_timing.tcl
# Base and changed timing at the sign-off RC corners
# ------------------------------------------------------------------------------

# Sign-off scales the capacitance of its extraction to each corner and leaves
# the resistance as extracted, so each scene is timed on the nominal
# extraction with its capacitance scaled to the corner.
proc scale_spef {source target factor} {
  set input   [open $source]
  set output  [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(D_NET|CONN|CAP|RES|END)\M} $line -> section]} {
      if {$section eq "D_NET"} {
        set words [split $line]
        set line  [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $factor}]]]]
      }
    } elseif {$section eq "CAP" && [regexp {^\d} $line]} {
      set words [split $line]
      set line  [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $factor}]]]]
    }
    puts $output $line
  }
  close $input
  close $output
}

set scenes {slow fast slow_shift fast_shift}

proc read_corner_spefs {nominal prefix} {
  global eco_build rc_factors scenes
  foreach corner {slow fast} {
    scale_spef $nominal $eco_build/${prefix}_$corner.spef [dict get $rc_factors $corner]
  }
  foreach scene $scenes {
    read_spef -corner $scene $eco_build/${prefix}_[lindex [split $scene _] 0].spef
  }
}

# Centroid registers, whose next state the change alters
proc report_update_path {file} {
  set pins  [get_pins u_cluster.centroid_*/D]
  set worst [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
  report_checks -scenes slow -path_delay max -to $pins -group_path_count 3 \
    -fields {slew capacitance fanout} > $file
  return $worst
}
