# ------------------------------------------------------------------------------
# em.mk
# Current density of the power grid
# ------------------------------------------------------------------------------

# Each revision's supply currents come from a power and drop run of its own at
# the fast corner and 130 MHz (signoff/NAME_em.toml), and are held to the
# technology LEF's limits on the final DEF's special wiring. The layouts are
# read as the flow left them (make gds eco), so no layout stage runs here.
EM          := $(OUTLINE_BUILD)/em
EM_THREADS  := 4
EM_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
EM_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
EM_SRAMS    := 512x32 256x16 256x48 256x64 256x32

# The flow platform's copy of a macro's LEF where it has one, else the kit's,
# as the flow's settings choose them
em_sram_lef = $(firstword $(wildcard $(EM_PLATFORM)/$(1).lef) $(EM_KIT)/$(1).lef)

EM_LEFS := $(EM_PLATFORM)/sg13g2_tech.lef $(EM_PLATFORM)/sg13g2_stdcell.lef \
  $(foreach shape,$(EM_SRAMS),$(call em_sram_lef,RM_IHPSG13_1P_$(shape)_c2_bm_bist))

.PHONY: em-check em-check-broken

# ------------------------------------------------------------------------------
# Both revisions of the outline
# ------------------------------------------------------------------------------

# Current files, final DEF, report, then the sign-off report of the currents
define em_judge
	python3 scripts/em_check.py --def $(2) $(addprefix --lef ,$(EM_LEFS)) \
	  --current VDD=$(1)/VDD.current.csv --current VSS=$(1)/VSS.current.csv \
	  $(if $(4),--signoff-report $(4)) --report $(3) > /dev/null \
	  || { sed -n '/^Segments over/,$$p' $(3); exit 1; }
endef

# Configuration name, final DEF. The run keeps the DEF that it read, which must
# still be the final DEF, or the currents are of another layout.
define em_revision
	@mkdir -p $(EM)/$(1)
	signoff run signoff/$(1).toml --only power,ir --out $(EM)/$(1)/signoff -j $(EM_THREADS) \
	  > $(EM)/$(1)/signoff.log 2>&1 || { tail -5 $(EM)/$(1)/signoff.log; exit 1; }
	cmp $(EM)/$(1)/signoff/layout/final.def $(2) || { echo "$(2) changed during the run"; exit 1; }
	$(call em_judge,$(EM)/$(1)/signoff/ir,$(2),$(EM)/$(1).txt,$(EM)/$(1)/signoff/report.json)
	sed -n '/^Run:/p; /^Worst use by/,/^$$/p; /^Segments over/p; /^EM /p' $(EM)/$(1).txt
endef

em-check:
	$(call em_revision,$(SIGNOFF_NAME)_em,$(BUILD)/final/orr.def)
	$(call em_revision,$(SIGNOFF_NAME)_eco_em,$(ECO_BUILD)/final/orr.def)

# ------------------------------------------------------------------------------
# Refused case
# ------------------------------------------------------------------------------

# The base's currents with VSS scaled tenfold, which puts its worst Metal1 rail
# and via stacks over their limits and fails. It reads the currents that
# em-check left, or runs the base's power and drop analysis first.
EM_BROKEN       := $(EM)/broken
EM_BROKEN_SCALE := 10
EM_BASE_IR      := $(EM)/$(SIGNOFF_NAME)_em/signoff/ir

em-check-broken:
	@mkdir -p $(EM_BROKEN)
	test -s $(EM_BASE_IR)/VSS.current.csv || signoff run signoff/$(SIGNOFF_NAME)_em.toml --only power,ir \
	  --out $(EM)/$(SIGNOFF_NAME)_em/signoff -j $(EM_THREADS) > $(EM_BROKEN)/signoff.log 2>&1 \
	  || { tail -5 $(EM_BROKEN)/signoff.log; exit 1; }
	cp $(EM_BASE_IR)/VDD.current.csv $(EM_BASE_IR)/VDD.voltage.csv $(EM_BASE_IR)/VSS.voltage.csv $(EM_BROKEN)/
	awk -F, -v OFS=, 'NR > 1 { $$7 = sprintf("%.3e", $$7 * $(EM_BROKEN_SCALE)) } { print }' \
	  $(EM_BASE_IR)/VSS.current.csv > $(EM_BROKEN)/VSS.current.csv
	$(call em_judge,$(EM_BROKEN),$(BUILD)/final/orr.def,$(EM_BROKEN)/report.txt,)
