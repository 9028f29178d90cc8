# ------------------------------------------------------------------------------
# cluster_rtl_equiv.tcl
# Clustering engine RTL against its frozen RTL
# ------------------------------------------------------------------------------

# Run by Yosys (yosys -c). Reads CLUSTER_FROZEN (the frozen orr_cluster file)
# and CLUSTER_FILES (the files of the current one). Both read the same SRAM
# and clock gate wrappers. Registers pair by name, and the SRAM macros and
# clock gate cells are cut out, so that their pins are shared ports of both.

source flow/settings.tcl

set wrappers {rtl/orr_sram_256x16.sv rtl/orr_clock_gate.sv}
set cut      {t:RM_IHPSG13_1P_256x16_c2_bm_bist t:sg13g2_slgcp_1}

# ------------------------------------------------------------------------------
# Both designs, flat
# ------------------------------------------------------------------------------

foreach {name files} [list frozen $::env(CLUSTER_FROZEN) current $::env(CLUSTER_FILES)] {
  foreach lib $slow_libs {
    yosys read_liberty -lib $lib
  }
  yosys read_slang --top orr_cluster {*}$wrappers {*}$files
  yosys proc
  yosys flatten
  yosys expose -evert {*}$cut
  yosys async2sync
  yosys opt_clean
  yosys rename orr_cluster $name
  yosys design -stash $name
}

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

yosys design -copy-from frozen -as frozen frozen
yosys design -copy-from current -as current current
yosys equiv_make frozen current equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct
yosys equiv_status -assert
