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
tee -variable func_constraints {read_sdc -mode func constraints/orr_func.sdc}
define_scene slow -mode func -liberty $slow_libs
source $platform/setRC.tcl
