# ------------------------------------------------------------------------------
# scan.tcl
# Every flip-flop swapped for its scan twin
# ------------------------------------------------------------------------------

set stage_input floorplan
source flow/read_design.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# The flow has no scan commands, so the swap is made in the database: each
# flip-flop is built again as its twin under the same name and nets. Until
# stitch_scan.tcl orders the chains, each scan input reads its own output.
set twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# scan_en reaches nothing in the RTL, so its port may have no net yet
set scan_port [$block findBTerm scan_en]
if {[$scan_port getNet] eq "NULL"} {
  $scan_port connect [odb::dbNet_create $block scan_en]
}
set scan_enable [$scan_port getNet]

# Output net of a flip-flop, made if the design leaves it open
proc output_net {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] "[$flop getName].scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# Scan pins of a flip-flop joined to scan_en and to its own output, and any
# tie cell left with nothing to drive removed
proc join_scan_pins {flop scan_enable} {
  foreach pin {SCE SCD} {
    set iterm [$flop findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [output_net $flop]
}

set swapped 0
set already 0
foreach flop [find_flops] {
  set master [[$flop getMaster] getName]
  if {[dict exists $twins $master]} {
    set name  [$flop getName]
    set twin  [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "$name.scan"]
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $flop
    $twin rename $name
    join_scan_pins $twin $scan_enable
    incr swapped
  } elseif {[$flop findITerm SCE] ne "NULL"} {
    join_scan_pins $flop $scan_enable
    incr already
  }
}

set report [open $build/scan.rpt w]
puts $report "flip-flops swapped to scan twins  $swapped"
puts $report "scan flip-flops from synthesis     $already"
puts $report "flip-flops left without scan       [expr {[llength [find_flops]] - $swapped - $already}]"
close $report

write_db $build/scan.odb
