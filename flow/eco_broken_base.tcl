# ------------------------------------------------------------------------------
# eco_broken_base.tcl
# Base copy with one adder pin paired to a wrong weight
# ------------------------------------------------------------------------------

# The top step bit's gate on the sign of the first adder reads centroid bit 9
# in place of bit 13, which the step change must refuse.
set stage_input finish
set ::clock_tree_built 1
source flow/read_design.tcl
source flow/eco_queries.tcl

set block   [ord::get_db_block]
set adder   u_cluster.g_candidate\[0\].u_step_i
set sign    [$block findNet $adder.difference\[14\]]
set target  {^u_cluster\.centroid_i\[0\]\[13\]}
set wrong   {^u_cluster\.centroid_i\[0\]\[9\]}

set wrong_net NULL
foreach inst [$block getInsts] {
  if {[is_register $inst] && [regexp $wrong [plain_name [$inst getName]]]} {
    set wrong_net [[$inst findITerm Q] getNet]
  }
}

set changed 0
foreach iterm [sinks $sign] {
  foreach input [[$iterm getInst] getITerms] {
    if {$input eq $iterm || ![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set driver [logic_driver [$input getNet]]
    if {$driver ne "NULL" && [regexp $target [plain_name [$driver getName]]] && !$changed} {
      $input disconnect
      $input connect $wrong_net
      incr changed
    }
  }
}
if {$wrong_net eq "NULL" || !$changed} {
  error "eco_broken_base: no gate on [$sign getName] reads centroid bit 13"
}

set broken $::env(BROKEN_BUILD)
file mkdir $broken/final
write_db $broken/finish.odb
file copy -force $build/final/orr.spef $broken/final/orr.spef
