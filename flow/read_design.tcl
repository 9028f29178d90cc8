# ------------------------------------------------------------------------------
# read_design.tcl
# Opens a stage database with libraries, constraints and wires
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/queries.tcl

set build $::env(FLOW_BUILD)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/$stage_input.odb
tee -variable func_constraints "read_sdc -mode func $func_sdc"
define_scene slow -mode func -liberty $slow_libs
source $platform/setRC.tcl

# Behind the trees every stage times both modes at both corners
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach lib $fast_libs {
    read_liberty $lib
  }
  define_scene fast -mode func -liberty $fast_libs
  tee -variable shift_constraints {read_sdc -mode shift constraints/orr_shift.sdc}
  define_scene slow_shift -mode shift -liberty $slow_libs
  define_scene fast_shift -mode shift -liberty $fast_libs
}
