# ------------------------------------------------------------------------------
# synth.tcl
# Synthesis of the orr block with gatesyn
# ------------------------------------------------------------------------------

# Inputs and outputs come from tools.mk through the environment.
set file_list $::env(RTL_FILES)
set results   $::env(SYNTH_DIR)

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The views of the layout flow; standard cells first, as they set the units
source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}

# Wire estimate from the process, not the library's wire load model
read_lef $tech_lef
read_lef $cell_lef

# Cells kept out of the netlist
#   lgcp        clock gate without a test enable
#   sighold     bus holder
#   dl*         latches, the design has none
#   ebufn/einvn three-state drivers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their polarity and names, and none is dropped for being
# constant or equal from reset, so that the rtl check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set handle [open $file_list]
set sources {}
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {//.*|#.*} $line {}]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $handle

# A count by unit keeps each module's cells apart, with optimisation over the
# borders as in the flat build
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
  set_keep_hierarchy -all -across
}

read_rtl -top orr {*}$sources
link_design orr

# Clock gates of the RTL stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $func_sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $results/stages

report_results                      > $results/results.txt
report_cell_usage                   > $results/cells.txt
report_estimate -path_count 4       > $results/estimate.txt
report_checks -path_count 20        > $results/paths.txt
report_self_check                   > $results/self_check.txt

write_netlist $results/orr.v
