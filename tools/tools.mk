# ------------------------------------------------------------------------------
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ------------------------------------------------------------------------------

# Commands that the lines below call
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

# Synthesis: tools/synth.tcl reads RTL_FILES and writes into SYNTH_DIR
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: a flow script per stage, in OpenROAD's Tcl, at the thread count
# that the outline pins
LAYOUT_THREADS ?= 8
LAYOUT = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# Equivalence of a flow netlist with the RTL: netlist, stages, folder
EQUIVALENCE = tclsh tools/eqcheck.tcl

# Equivalence of two RTL versions of a module: top, golden and candidate file
# lists, folder
EQUIVALENCE_RTL = tclsh tools/rtl_eqcheck.tcl

# Simulation: a file list and a seed follow
SIMULATE = poppy sim

# Netlist simulation with the kit's cell models: top, file list and seed
SIMULATE_NETLIST = poppy sim --threads 4 --build-threads 4 -nospecify +define+FUNCTIONAL --seed $(3) --top $(1) -f $(2)

# Testbench on RTL with the kit's SRAM models: top, file list, test and seed
SIMULATE_BENCH = poppy sim --threads 4 --build-threads 4 +define+FUNCTIONAL --seed $(4) --top $(1) -f $(2) +test=$(3)

# Testbench built in Verilator, the simulator of sign-off's bench: top, file
# list and folder. Only this build repeats the traffic of sign-off's workload
# run, because the two simulators evaluate a call's arguments in opposite orders.
BUILD_BENCH_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module $(1) -Mdir $(3) -o $(1) -f $(2)

# Procedures of the layout scripts that need the layout tool's own commands
export ROUTER_HOOKS = tools/router_hooks.tcl
