# ------------------------------------------------------------------------------
# replace.tcl
# Global placement again around the fixed spares
# ------------------------------------------------------------------------------

set stage_input spares
source flow/read_design.tcl
source flow/eco_queries.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Step selects and their adder bits
# ------------------------------------------------------------------------------

# Each changed bit of an update adder is paired with the nearest free change
# set select, as the late change takes them; the pairs' distances are
# reported before and after the placement.
set sign_bit     14
set changed_bits 12

proc adder_bits {} {
  global block sign_bit changed_bits
  set kept [dict create]
  foreach net [$block getNets] {
    if {[regexp {^u_cluster\.g_candidate\[(\d+)\]\.u_step_([iq])\.difference\[(\d+)\]$} \
           [plain_name [$net getName]] -> candidate part bit]} {
      dict set kept [list $candidate $part] $bit $net
    }
  }
  set pairs {}
  dict for {adder bits} $kept {
    for {set bit 0} {$bit < $changed_bits} {incr bit} {
      set base   [dict get $bits [expr {min($bit + 4, $sign_bit)}]]
      set change [dict get $bits [expr {min($bit + 2, $sign_bit)}]]
      lappend pairs [list [mean_point [lmap iterm [sinks $base] { pin_point $iterm }]] $base $change]
    }
  }
  return $pairs
}

proc select_pairs {} {
  global block
  set selects {}
  foreach inst [$block getInsts] {
    if {[string match spare_change_mux2_1_* [$inst getName]]} {
      lappend selects $inst
    }
  }
  set pairs {}
  foreach bit [adder_bits] {
    lassign $bit point base change
    set best ""
    set index 0
    foreach select $selects {
      set distance [manhattan $point [inst_centre $select]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index]
      }
      incr index
    }
    lassign $best distance index
    lappend pairs [list [ord::dbu_to_microns $distance] [lindex $selects $index] $base $change]
    set selects [lreplace $selects $index $index]
  }
  return $pairs
}

proc select_distances {} {
  lsort -real [lmap pair [select_pairs] { lindex $pair 0 }]
}

proc distance_line {label distances} {
  set count [llength $distances]
  format "%-8s %3d bits, median %6.1f um, 90%% %6.1f um, worst %6.1f um" $label $count \
    [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {$count * 9 / 10}]] [lindex $distances end]
}

set before [select_distances]

# While the design is placed again, each select reads its bit's two difference
# nets as the late change will, so the placer keeps the adder bits beside
# their fixed selects. The tie-offs are restored afterwards.
set restore {}
set weights {}
set pull_weight 8
foreach pair [select_pairs] {
  lassign $pair distance select base change
  $select setDoNotTouch 0
  foreach pin {A0 A1} net [list $base $change] {
    set iterm [$select findITerm $pin]
    set tie   [$iterm getNet]
    $tie setDoNotTouch 0
    lappend restore [list $iterm $tie]
    lappend weights [list $net [$net getWeight]]
    $net setWeight $pull_weight
    $iterm disconnect
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The first placement's positions are the start, so the adders stay beside
# the selects that were placed among them.
global_placement -timing_driven -routability_driven -incremental \
  -density $place_density -random_seed $place_seed

foreach item $restore {
  lassign $item iterm net
  set difference [$iterm getNet]
  set kept [$difference isDoNotTouch]
  $difference setDoNotTouch 0
  $iterm disconnect
  $difference setDoNotTouch $kept
  $iterm connect $net
}
foreach item $restore {
  lassign $item iterm net
  [$iterm getInst] setDoNotTouch 1
  $net setDoNotTouch 1
}

# The tie nets were free during the placement: each must still join only its
# tie cell and spare inputs
foreach net [$block getNets] {
  if {![string match spare_tie_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      error "replace: tie net [$net getName] reaches [[$iterm getInst] getName]"
    }
  }
}
foreach item $weights {
  lassign $item net weight
  $net setWeight $weight
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full > $build/replace_paths.rpt
report_tns > $build/replace_slack.rpt
report_wns >> $build/replace_slack.rpt

set after [select_distances]
set report [open $build/replace.rpt w]
puts $report "step selects to their adder bits (Manhattan, nearest free select)"
puts $report [distance_line placed $before]
puts $report [distance_line replaced $after]
puts $report "farthest pairs after the placement"
foreach pair [lrange [lsort -real -decreasing -index 0 [select_pairs]] 0 4] {
  lassign $pair distance select base change
  puts $report [format "  %6.1f um  %s  %s" $distance [$select getName] [plain_name [$base getName]]]
}
close $report

write_db $build/replace.odb
