# ------------------------------------------------------------------------------
# conf_shift.mk
# CONF_SHIFT held through demodulation, on the testbench
# ------------------------------------------------------------------------------

# The test is a patch to a copy of tb/, as for the centroid step ECO. It runs
# on the base RTL with four lanes and with two, and on the flight RTL with the
# flight testbench. The broken runs take the same testbenches onto RTL copies
# whose demodulator shifts by the live CONF_SHIFT (unheld_shift.patch).
CONF_SHIFT_BUILD    := build/conf_shift
CONF_SHIFT_TB_PATCH := tests/conf_shift/conf_shift_tb.patch
CONF_SHIFT_UNHELD   := tests/conf_shift/unheld_shift.patch
CONF_SHIFT_TEST     := demod_shift
CONF_SHIFT_RUNS     := base lanes2 flight
CONF_SHIFT_BROKEN   := base_unheld lanes2_unheld flight_unheld

# The flight copies take the centroid step ECO's patches, which must be known
# when this file is read
ifeq ($(ECO_RTL_PATCH),)
$(error conf_shift.mk is read before the centroid step ECO section of the Makefile)
endif
ifeq ($(ECO_TB_PATCH),)
$(error conf_shift.mk is read before the centroid step ECO section of the Makefile)
endif

.PHONY: conf-shift-bench conf-shift-bench-broken

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# Testbench: folder, patches before the test's, lane count
define conf_shift_tb
$(CONF_SHIFT_BUILD)/$(1)/tb/orr_tb.sv: $(wildcard tb/*.sv tb/models/*.v) $(CONF_SHIFT_TB_PATCH) $(2)
	rm -rf $(CONF_SHIFT_BUILD)/$(1)/tb
	mkdir -p $(CONF_SHIFT_BUILD)/$(1)/tb
	cp -r tb/. $(CONF_SHIFT_BUILD)/$(1)/tb/
	for patch_file in $(2) $(CONF_SHIFT_TB_PATCH); do \
	  (cd $(CONF_SHIFT_BUILD)/$(1)/tb && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$$$patch_file) || exit 1; \
	done
	sed -i 's/^\(    localparam int     LANES              = \)4;$$$$/\1$(3);/' $$@
	grep -q '^    localparam int     LANES              = $(3);$$$$' $$@
endef

$(eval $(call conf_shift_tb,base,,4))
$(eval $(call conf_shift_tb,lanes2,,2))
$(eval $(call conf_shift_tb,flight,$(ECO_TB_PATCH),4))

# RTL: folder, patches
define conf_shift_rtl
$(CONF_SHIFT_BUILD)/$(1)/rtl/files.f: rtl/files.f $(RTL_SOURCES) $(2)
	rm -rf $(CONF_SHIFT_BUILD)/$(1)/rtl
	mkdir -p $(CONF_SHIFT_BUILD)/$(1)/rtl
	cp rtl/*.sv $(CONF_SHIFT_BUILD)/$(1)/rtl/
	for patch_file in $(2); do \
	  (cd $(CONF_SHIFT_BUILD)/$(1)/rtl && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$$$patch_file) || exit 1; \
	done
	sed 's:^rtl/:$(CONF_SHIFT_BUILD)/$(1)/rtl/:' rtl/files.f > $$@
endef

$(eval $(call conf_shift_rtl,flight,$(ECO_RTL_PATCH)))
$(eval $(call conf_shift_rtl,unheld,$(CONF_SHIFT_UNHELD)))
$(eval $(call conf_shift_rtl,flight_unheld,$(ECO_RTL_PATCH) $(CONF_SHIFT_UNHELD)))

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run: name, RTL file list, testbench folder. The run itself always ends
# with exit 0 and leaves its log and its exit status, which the targets below
# judge.
define conf_shift_run
$(CONF_SHIFT_BUILD)/$(1).f: $(2) $(3)/orr_tb.sv
	{ echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  for macro in 512x32 256x16 256x48 256x64 256x32; do \
	    echo $(SRAM_MODELS)/RM_IHPSG13_1P_$$$${macro}_c2_bm_bist.v; \
	  done; \
	  echo $(3)/models/sg13g2_slgcp_1.v; \
	  cat $(2); \
	  for file in orr_model.sv orr_tb_pkg.sv orr_tb.sv; do \
	    echo $(3)/$$$$file; \
	  done; } > $$@

$(CONF_SHIFT_BUILD)/$(1).log: $(CONF_SHIFT_BUILD)/$(1).f FORCE
	@rm -f $$@ $(CONF_SHIFT_BUILD)/$(1).status
	@start=$$$$(date +%s); \
	$(call SIMULATE_BENCH,orr_tb,$(CONF_SHIFT_BUILD)/$(1).f,$(CONF_SHIFT_TEST),1) > $$@ 2>&1; \
	echo "exit $$$$? after $$$$(( $$$$(date +%s) - start )) s" > $(CONF_SHIFT_BUILD)/$(1).status
endef

$(eval $(call conf_shift_run,base,rtl/files.f,$(CONF_SHIFT_BUILD)/base/tb))
$(eval $(call conf_shift_run,lanes2,rtl/files.f,$(CONF_SHIFT_BUILD)/lanes2/tb))
$(eval $(call conf_shift_run,flight,$(CONF_SHIFT_BUILD)/flight/rtl/files.f,$(CONF_SHIFT_BUILD)/flight/tb))
$(eval $(call conf_shift_run,base_unheld,$(CONF_SHIFT_BUILD)/unheld/rtl/files.f,$(CONF_SHIFT_BUILD)/base/tb))
$(eval $(call conf_shift_run,lanes2_unheld,$(CONF_SHIFT_BUILD)/unheld/rtl/files.f,$(CONF_SHIFT_BUILD)/lanes2/tb))
$(eval $(call conf_shift_run,flight_unheld,$(CONF_SHIFT_BUILD)/flight_unheld/rtl/files.f,$(CONF_SHIFT_BUILD)/flight/tb))

# Each run passes on exit 0 and the testbench's PASS line
conf-shift-bench: $(foreach run,$(CONF_SHIFT_RUNS),$(CONF_SHIFT_BUILD)/$(run).log)
	@failed=0; \
	for run in $(CONF_SHIFT_RUNS); do \
	  log=$(CONF_SHIFT_BUILD)/$$run.log; \
	  status=$(CONF_SHIFT_BUILD)/$$run.status; \
	  if grep -q '^exit 0 ' $$status && grep -q '^BENCH PASS' $$log; then \
	    echo "PASS  $$run, $$(cat $$status)"; \
	  else \
	    echo "FAIL  $$run, $$(cat $$status): $$(grep -m1 '^BENCH\|rror' $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The same test on the demodulator without the hold. Unlike the other broken
# targets this one succeeds, and only when every run ends in the testbench's
# FAIL line with a word that differs from the model's or does not move at
# all, so that a run that cannot build or fails otherwise is never taken for
# the fault. It is therefore called without a negation.
CONF_SHIFT_MISMATCH := ^BENCH FAIL .*(word at edge [0-9]+: expected|no word moved at edge)

conf-shift-bench-broken: $(foreach run,$(CONF_SHIFT_BROKEN),$(CONF_SHIFT_BUILD)/$(run).log)
	@wrong=0; \
	for run in $(CONF_SHIFT_BROKEN); do \
	  log=$(CONF_SHIFT_BUILD)/$$run.log; \
	  if grep -Eq '$(CONF_SHIFT_MISMATCH)' $$log; then \
	    echo "FAIL  $$run, as it must: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  else \
	    echo "WRONG $$run, $$(cat $(CONF_SHIFT_BUILD)/$$run.status): $$(grep -m1 '^BENCH\|rror' $$log)"; wrong=1; \
	  fi; \
	done; \
	exit $$wrong
