# ------------------------------------------------------------------------------
# reset_outputs_sim.tcl
# Four-state reset simulation of a netlist
# ------------------------------------------------------------------------------

# Reads RESET_NETLIST, CHECK_BUILD, SIMULATION (the simulation command) and
# SIMULATION_FILES (the file list that it reads). RESET_TIE=1 ties the core
# reset port high in a copy, which must fail.

source [file join [file dirname [info script]] netlist_sim.tcl]

set netlist [need_env RESET_NETLIST]
set build   [need_env CHECK_BUILD]
set command [need_env SIMULATION]
set list    [need_env SIMULATION_FILES]
set log     $build/reset_outputs.log

# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------

if {[info exists ::env(RESET_TIE)] && $::env(RESET_TIE)} {
  set pins [regsub -all {\(rst_n\)} [read_text $netlist] "(1'b1)" text]
  if {!$pins} {
    fail "no pin on rst_n in $netlist"
  }
  set netlist $build/reset_tied.v
  set log     $build/reset_tied.log
  write_text $netlist $text
  puts "tied  $pins pins of rst_n high in $netlist"
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

need_file $netlist
write_file_list $list $netlist [file join [file dirname [info script]] reset_outputs_tb.sv] {}
run_simulation $command $log
