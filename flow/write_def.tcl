# ------------------------------------------------------------------------------
# write_def.tcl
# A stage's database written as DEF
# ------------------------------------------------------------------------------

set build $::env(FLOW_BUILD)
set stage $::env(STAGE)

read_db   $build/$stage.odb
write_def $build/$stage.def
