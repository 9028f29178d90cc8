# ------------------------------------------------------------------------------
# si_timing.tcl
# Setup and hold at the crosstalk bound, one corner and mode
# ------------------------------------------------------------------------------

# SI_DB is a final database, SI_SPEF one corner's extraction with its
# couplings, SI_CORNER slow or fast, SI_SDC the mode's constraints, SI_OUT the
# stem of the session's results. SI_CAP_SCALE, where set, scales the file's
# capacitance (its C_UNIT) and leaves its resistance, for the flow's nominal
# extraction during closure.
#
# Two scenes share the corner's libraries. The nominal one counts each
# coupling once, as a capacitance to ground, as sign-off does. The bound
# counts each coupling twice on late paths and not at all on early ones:
# the Miller bound of an aggressor that switches against the victim, or with
# it, at the same moment, on clock and data nets alike.

source flow/settings.tcl

set corner $::env(SI_CORNER)
set out    $::env(SI_OUT)
file mkdir [file dirname $out]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# A file without couplings would give the nominal timing at the bound
proc count_couplings {file} {
  set input [open $file]
  set section ""
  set couplings 0
  set grounded  0
  set unit ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name]} {
      set unit "$scale $name"
    } elseif {[regexp {^\*(D_NET|CONN|CAP|RES|END)\M} $line -> section]} {
    } elseif {$section eq "CAP" && [regexp {^\d} $line]} {
      switch [llength $line] {
        3 { incr grounded }
        4 { incr couplings }
        default { error "si_timing: unread capacitance line in $file: $line" }
      }
    }
  }
  close $input
  return [list $couplings $grounded $unit]
}

set spef $::env(SI_SPEF)
if {![file exists $spef]} {
  error "si_timing: no extraction $spef"
}
if {[info exists ::env(SI_CAP_SCALE)] && $::env(SI_CAP_SCALE) ne ""} {
  set scaled [file rootname $out].spef
  set input  [open $spef]
  set output [open $scaled w]
  set found 0
  while {[gets $input line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name]} {
      set line "*C_UNIT [format %.6g [expr {$scale * $::env(SI_CAP_SCALE)}]] $name"
      set found 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$found} {
    error "si_timing: no C_UNIT line in $spef"
  }
  set spef $scaled
}
lassign [count_couplings $spef] couplings grounded unit
puts "si_timing: $spef holds $couplings couplings and $grounded grounded capacitances, C_UNIT $unit"
if {$couplings == 0} {
  error "si_timing: $spef holds no coupling capacitance, so the bound would equal the nominal timing"
}

# ------------------------------------------------------------------------------
# Design, scenes
# ------------------------------------------------------------------------------

set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(SI_DB)
set ::clock_tree_built 1
read_sdc -mode mode $::env(SI_SDC)
source $platform/setRC.tcl

read_spef -name nominal $spef
read_spef -name early -coupling_reduction_factor 0 $spef
read_spef -name late  -coupling_reduction_factor 2 $spef
define_scene nominal -mode mode -liberty $libs -spef nominal
define_scene bound   -mode mode -liberty $libs -spef_min early -spef_max late
set sta_crpr_enabled 1

# Every driver of a loaded net must carry the file's parasitics; open spare
# outputs and unread memory bits carry none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "si_timing: unread line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "si_timing: [llength $bare] loaded nets without parasitics, first [lindex $bare 0]"
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# As make grade-timing classes paths; a path may fall in more than one class
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] -filter "direction == input && name == GATE"]
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set step_selects {}
foreach pin [get_pins -quiet spare_change_mux2_1_*/X] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend step_selects $pin
  }
}

set classes [list \
  all            {} \
  update         [list -to [get_pins u_cluster.centroid_*/D]] \
  downlink_ready [list -from [get_ports downlink_ready]] \
  clock_gates    [list -to $gate_pins] \
  sram_inputs    [list -to $sram_inputs] \
  sram_outputs   [list -through $sram_outputs] \
  sample_in      [list -from [get_ports sample_*]] \
  downlink_out   [list -to [get_ports downlink_*]]]
if {[llength $step_selects]} {
  lappend classes step_selects [list -through $step_selects -to [get_pins u_cluster.centroid_*/D]]
}

# Worst path to each endpoint of a class, as a dictionary of slacks
proc endpoint_slacks {scene delay arguments} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay {*}$arguments \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
  set slacks [dict create]
  foreach path $paths {
    set endpoint [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  return $slacks
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set table [open $out.tsv w]
set ends  [open $out.endpoints w]
puts $table [join {class check scene wns tns failing endpoints} \t]
puts $ends  [join {class check endpoint bound nominal} \t]
foreach {name arguments} $classes {
  foreach {delay check} {max setup min hold} {
    set figures [dict create]
    foreach scene {nominal bound} {
      set slacks [endpoint_slacks $scene $delay $arguments]
      dict set figures $scene $slacks
      set worst ""
      set tns 0.0
      set failing 0
      dict for {endpoint slack} $slacks {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      if {$worst eq ""} {
        set worst none
      } else {
        set worst [format %.4f $worst]
      }
      puts $table [join [list $name $check $scene $worst [format %.4f $tns] $failing [dict size $slacks]] \t]
    }
    if {$name ne "all"} continue
    dict for {endpoint slack} [dict get $figures bound] {
      if {$slack < 0} {
        set nominal [expr {[dict exists $figures nominal $endpoint] ? [format %.4f [dict get $figures nominal $endpoint]] : "none"}]
        puts $ends [join [list $name $check $endpoint [format %.4f $slack] $nominal] \t]
      }
    }
  }
}
close $table
close $ends

# ------------------------------------------------------------------------------
# Worst paths at the bound
# ------------------------------------------------------------------------------

report_checks -scenes bound -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out.setup.rpt
report_checks -scenes bound -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out.hold.rpt
puts "si_timing: wrote $out.tsv"
