# ------------------------------------------------------------------------------
# Makefile
# Synthesis and layout flow of the orr block
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The product outline (about 3:2 at 52%) builds in build/flow, the compact
# derivative (about 3:2 at 65%) in build/compact/flow, both from the netlist
# in build/flow/synth. Each pins its layout thread count, so that the two run
# side by side on 15 cores; SIGNOFF_NAME is the stem of its sign-off
# configurations.
OUTLINE ?= product

ifeq ($(OUTLINE),product)
OUTLINE_BUILD   := build
SIGNOFF_NAME    := orr
LAYOUT_THREADS  := 8
PLANNED_OUTLINE := 2073.60 1357.02
LAYOUT_PICTURE  := doc/images/orr_layout.png
else ifeq ($(OUTLINE),compact)
OUTLINE_BUILD   := build/compact
SIGNOFF_NAME    := orr_compact
LAYOUT_THREADS  := 6
PLANNED_OUTLINE := 1874.88 1224.72
LAYOUT_PICTURE  := doc/images/orr_compact_layout.png
else
$(error OUTLINE is product or compact, not $(OUTLINE))
endif

include tools/tools.mk

BUILD       ?= $(OUTLINE_BUILD)/flow
SYNTH_BUILD := build/flow/synth
RTL_FILES   ?= rtl/files.f

RTL_SOURCES := $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_FILES) 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/outline_$(OUTLINE).tcl flow/queries.tcl flow/read_design.tcl $(CONSTRAINTS)

export FLOW_BUILD   = $(BUILD)
export FLOW_OUTLINE = $(OUTLINE)
export NETLIST      = $(SYNTH_BUILD)/orr.v

.PHONY: tool-names acceptance-broken-outline all synth place gds handoff cell-count unit-cells ci-flow eqcheck eqcheck-broken rtl-equiv rtl-equiv-group rtl-equiv-broken rtl-release-copies check-floorplan check-floorplan-broken scan-sim scan-sim-broken xcheck xcheck-broken picture clean FORCE early-def signoff
.DELETE_ON_ERROR:

all: place

# Commands of the team's tools, for the continuous integration's tool check
tool-names:
	@echo $(TOOL_COMMANDS)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Its stamp holds one hash over the inputs and the command line, and is
# rewritten only when that hash changes. The hash is written to a file of the
# shell's own, because two outlines may weigh the same stamp at once.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo '$(1)'; cat $(2); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# One netlist serves both outlines. Synthesis reads the settings of the
# product outline, which differ from the compact one's only in the floorplan.
synth: $(NETLIST)

$(SYNTH_BUILD).stamp: FORCE
	$(call stamp,$(SYNTHESIZE),tools/synth.tcl flow/settings.tcl flow/outline_product.tcl $(RTL_FILES) $(RTL_SOURCES) $(CONSTRAINTS))

$(NETLIST): $(SYNTH_BUILD).stamp
	@mkdir -p $(SYNTH_BUILD)
	FLOW_OUTLINE=product RTL_FILES=$(RTL_FILES) SYNTH_DIR=$(SYNTH_BUILD) $(SYNTHESIZE) > $(SYNTH_BUILD)/synth.log 2>&1

# ------------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ------------------------------------------------------------------------------

# Stage, the file it starts from, and its own inputs
define layout_stage
.PHONY: $(1)
$(1): $(BUILD)/$(1).odb

$(BUILD)/$(1).stamp: $(2) FORCE
	$$(call stamp,$$(LAYOUT),flow/$(1).tcl $(FLOW_COMMON) $(2))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$$(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1
endef

$(eval $(call layout_stage,floorplan,$(NETLIST) flow/floorplan_$(OUTLINE).tcl))
$(eval $(call layout_stage,scan,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(BUILD)/scan.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,spares,$(BUILD)/global_place.odb flow/eco_queries.tcl))
$(eval $(call layout_stage,replace,$(BUILD)/spares.odb flow/eco_queries.tcl))
$(eval $(call layout_stage,stitch_scan,$(BUILD)/replace.odb))
$(eval $(call layout_stage,detailed_place,$(BUILD)/stitch_scan.odb))
$(eval $(call layout_stage,cts,$(BUILD)/detailed_place.odb flow/clock_tree_table.tcl))
$(eval $(call layout_stage,global_route,$(BUILD)/cts.odb flow/eco_queries.tcl $(ROUTER_HOOKS)))
$(eval $(call layout_stage,detailed_route,$(BUILD)/global_route.odb))
$(eval $(call layout_stage,si_repair,$(BUILD)/detailed_route.odb))
$(eval $(call layout_stage,si_hold,$(BUILD)/si_repair.odb))
$(eval $(call layout_stage,si_hold_slow,$(BUILD)/si_hold.odb flow/si_hold.tcl))
$(eval $(call layout_stage,si_hold2,$(BUILD)/si_hold_slow.odb flow/si_hold.tcl))
$(eval $(call layout_stage,finish,$(BUILD)/si_hold2.odb))

place: detailed_place

# ------------------------------------------------------------------------------
# GDS: the final DEF with the cells' and SRAMs' own layouts
# ------------------------------------------------------------------------------

GDS_INPUTS := flow/stream_gds.py flow/settings.tcl

gds: $(BUILD)/final/orr.gds

$(BUILD)/final/orr.gds: $(BUILD)/finish.odb $(GDS_INPUTS)
	FINAL_DEF=$(BUILD)/final/orr.def FINAL_GDS=$@ \
	  klayout -zz -r flow/stream_gds.py > $(BUILD)/stream_gds.log 2>&1 || { tail -20 $(BUILD)/stream_gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each revision's views come from its own final database: GDS, LEF abstract,
# Liberty and SPEF for each corner, netlist with scan, standalone SDC for each
# mode and corner, the clock arrivals those SDC files hold, and the pin order.
# Each corner's timing view is written in a session of its own, from the
# constraints less the chip top's driving cells.
HANDOFF_CORNERS := slow typ fast

# Function mode at 115 MHz (func) and at 130 MHz (func_130), and scan shift,
# each from constraints/orr_MODE.sdc. The Liberty views are written from the
# product constraints alone, because their arcs do not depend on the period.
HANDOFF_MODES   := func func_130 shift

# Views of one revision: database, GDS, folder
handoff_files = $(3)/orr.gds $(3)/orr.lef $(3)/orr.v $(3)/orr_pins.csv $(3)/orr_clock_arrival.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/orr_$(corner).lib $(3)/orr_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(3)/orr_$(mode)_$(corner).sdc))

define handoff_views
$(3)/model/orr_func.sdc: $(CONSTRAINTS)
	@mkdir -p $(3)/model $(3)/work
	for file in $(CONSTRAINTS); do sed -e '/^set_driving_cell/d' $$$$file > $(3)/model/$$$$(basename $$$$file); done

$(3)/orr_%.lib: $(1) $(3)/model/orr_func.sdc flow/handoff.tcl flow/settings.tcl
	HANDOFF_DB=$(1) HANDOFF_DIR=$(3) CORNER=$$* \
	  $$(LAYOUT) flow/handoff.tcl > $(3)/work/handoff_$$*.log 2>&1 || { tail -20 $(3)/work/handoff_$$*.log; exit 1; }

$(3)/orr_%.spef: $(3)/orr_%.lib ;

$(3)/orr.lef $(3)/orr.v $(3)/orr_pins.csv: $(3)/orr_typ.lib ;

$(foreach mode,$(HANDOFF_MODES),
$(3)/orr_$(mode)_%.sdc: $(3)/orr_%.lib flow/handoff_sdc.tcl flow/settings.tcl $(CONSTRAINTS)
	HANDOFF_DB=$(1) HANDOFF_DIR=$(3) CORNER=$$* MODE=$(mode) \
	  $$(LAYOUT) flow/handoff_sdc.tcl > $(3)/work/sdc_$(mode)_$$*.log 2>&1 || { tail -20 $(3)/work/sdc_$(mode)_$$*.log; exit 1; }
)

$(3)/orr_clock_arrival.csv: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(3)/orr_$(mode)_$(corner).sdc))
	{ echo "mode,corner,clock,early_ns,late_ns,reference_pin"; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    cat $(3)/work/arrival_$$$${mode}_$$$${corner}.csv; done; done; } > $$@

$(3)/orr.gds: $(2)
	@mkdir -p $(3)
	cp $(2) $$@
endef

HANDOFF := $(BUILD)/handoff

$(eval $(call handoff_views,$(BUILD)/finish.odb,$(BUILD)/final/orr.gds,$(HANDOFF)))

handoff: $(call handoff_files,,,$(HANDOFF))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_BUILD ?= $(OUTLINE_BUILD)/checks

# A stitched design held to the floorplan and scan targets of the settings;
# CHECK_DB may name a later database or the final DEF
CHECK_STAGE ?= stitch_scan
CHECK_DB    ?= $(BUILD)/$(CHECK_STAGE).odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.log 2>&1 || { cat $(BUILD)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/check_floorplan.log

# The check on a DEF copy with a square die, clk and rst_n swapped, one macro
# turned and a wire on TopMetal1, which fails
FLOORPLAN_FAULTS = \
  -e 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* )/DIEAREA ( 0 0 ) ( \1 \1 )/' \
  -e 's/^    - clk + NET clk /    - swap + NET swap /' \
  -e 's/^    - rst_n + NET rst_n /    - clk + NET clk /' \
  -e 's/^    - swap + NET swap /    - rst_n + NET rst_n /' \
  -e 's/^\(    - u_cluster.u_label0.u_macro [A-Za-z0-9_]* + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
  -e 's/^\(    - rst_n ( PIN rst_n ) .*\) ;$$/\1 + ROUTED TopMetal1 ( 50000 50000 ) ( 90000 * ) ;/'

check-floorplan-broken: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(CHECK_BUILD)
	STAGE=$(CHECK_STAGE) $(LAYOUT) flow/write_def.tcl > $(CHECK_BUILD)/write_def.log 2>&1
	sed $(FLOORPLAN_FAULTS) $(BUILD)/$(CHECK_STAGE).def > $(CHECK_BUILD)/floorplan_broken.def
	CHECK_DB=$(CHECK_BUILD)/floorplan_broken.def $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(CHECK_BUILD)/floorplan_broken.log 2>&1 || { grep -E '^(MISS|FAIL)' $(CHECK_BUILD)/floorplan_broken.log; exit 1; }

# Synthesis and the flow through global placement and scan stitching, which
# stop at an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or a supply pin off the grid
ci-flow: check-floorplan

# The last netlist of ci-flow against the RTL
EQUIVALENCE_NETLIST ?= $(BUILD)/stitch_scan.v

eqcheck: $(BUILD)/stitch_scan.odb
	$(EQUIVALENCE) $(EQUIVALENCE_NETLIST) $(SYNTH_BUILD)/stages $(BUILD)/eqcheck $(RTL_FILES)

# The same on a copy of the netlist whose first nand2 is a nor2, which fails
eqcheck-broken: $(BUILD)/stitch_scan.odb
	@mkdir -p $(BUILD)/eqcheck_broken_netlist
	awk '!done && /^ *sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' \
	  $(EQUIVALENCE_NETLIST) > $(BUILD)/eqcheck_broken_netlist/orr.v
	! cmp -s $(EQUIVALENCE_NETLIST) $(BUILD)/eqcheck_broken_netlist/orr.v
	$(EQUIVALENCE) $(BUILD)/eqcheck_broken_netlist/orr.v $(SYNTH_BUILD)/stages $(BUILD)/eqcheck_broken $(RTL_FILES)

# Release 1.1's clock gates against release 1.0's text, RTL against RTL. Each
# group is proved from reset as one unit: the capture and window store with the
# window store's next-event port between them, the demodulator, and the
# candidate list with the downlink's next-entry port. A group's shell in
# equivalence/ joins its modules, and the golden's copy drops the lines of
# ports that release 1.0 lacks. The window store's macros are taken as the
# read-hold model there, because at their pins alone the output would change in
# every cycle.
RTL_RELEASE        := 3fc2db0
RTL_RELEASE_COPIES := equivalence/release_1_0
RTL_EQUIV_GROUPS   ?= front_pair orr_demod queue_pair
RTL_EQUIV_GROUP    ?= front_pair
RTL_EQUIV_ROOT     ?= build/rtl_equiv

front_pair_modules := orr_capture orr_window_store
orr_demod_modules  := orr_demod
queue_pair_modules := orr_candidate_list orr_downlink
front_pair_models  := orr_sram_512x32:equivalence/sram_512x32_model.sv

RTL_EQUIV_MODULES := $(sort $(foreach group,$(RTL_EQUIV_GROUPS),$($(group)_modules)))

# The release texts are committed, so that the proof needs no history. This
# target writes them again from the release commit. The demodulator's copy
# takes the CONF_SHIFT hold of release 1.6 (equivalence/conf_shift_hold.patch),
# a change of function that both sides then share, so that the proof stays one
# of the clock gates alone.
RTL_RELEASE_PATCHES := orr_demod:equivalence/conf_shift_hold.patch

rtl-release-copies:
	@mkdir -p $(RTL_RELEASE_COPIES)
	for module in $(RTL_EQUIV_MODULES); do \
	  { echo "// Copy of rtl/$$module.sv at release 1.0 (commit $(RTL_RELEASE)), written by make rtl-release-copies"; \
	    git show $(RTL_RELEASE):rtl/$$module.sv; } > $(RTL_RELEASE_COPIES)/$$module.sv || exit 1; \
	done
	for entry in $(RTL_RELEASE_PATCHES); do \
	  module=$${entry%%:*}; patch_file=$${entry#*:}; \
	  patch --quiet --no-backup-if-mismatch $(RTL_RELEASE_COPIES)/$$module.sv < $$patch_file || exit 1; \
	  sed -i "1s:\$$:, with $$patch_file applied:" $(RTL_RELEASE_COPIES)/$$module.sv; \
	done

# Folder, group, and the folder that holds the candidate's own texts
define rtl_equiv
	@mkdir -p $(1)
	sed $(foreach module,$($(2)_modules),-e 's:^rtl/$(module)\.sv$$:$(RTL_RELEASE_COPIES)/$(module).sv:') \
	  $(foreach model,$($(2)_models),-e 's:^rtl/$(word 1,$(subst :, ,$(model)))\.sv$$:$(word 2,$(subst :, ,$(model))):') \
	  $(RTL_FILES) > $(1)/golden.f
	sed $(foreach module,$($(2)_modules),-e 's:^rtl/$(module)\.sv$$:$(3)/$(module).sv:') \
	  $(foreach model,$($(2)_models),-e 's:^rtl/$(word 1,$(subst :, ,$(model)))\.sv$$:$(word 2,$(subst :, ,$(model))):') \
	  $(RTL_FILES) > $(1)/candidate.f
	if [ -f equivalence/$(2).sv ]; then \
	  grep -v '// new$$' equivalence/$(2).sv > $(1)/golden_shell.sv && \
	  echo $(1)/golden_shell.sv >> $(1)/golden.f && \
	  echo equivalence/$(2).sv >> $(1)/candidate.f; \
	fi
	$(EQUIVALENCE_RTL) $(2) $(1)/golden.f $(1)/candidate.f $(1)/proof
endef

rtl-equiv:
	for group in $(RTL_EQUIV_GROUPS); do \
	  $(MAKE) --no-print-directory rtl-equiv-group RTL_EQUIV_GROUP=$$group || exit 1; \
	done

rtl-equiv-group:
	$(call rtl_equiv,$(RTL_EQUIV_ROOT)/$(RTL_EQUIV_GROUP),$(RTL_EQUIV_GROUP),rtl)

# A window store whose first output register is clocked on its macro's write
# enable, not on its request, which misses every read and fails
rtl-equiv-broken:
	@mkdir -p $(RTL_EQUIV_ROOT)/broken/rtl
	cp $(foreach module,$(front_pair_modules),rtl/$(module).sv) $(RTL_EQUIV_ROOT)/broken/rtl/
	sed -i 's/data_clock_enable\[b\]\[k\] <= bank_enable\[b\]\[k\];/data_clock_enable[b][k] <= bank_write[b];/' \
	  $(RTL_EQUIV_ROOT)/broken/rtl/orr_window_store.sv
	! cmp -s rtl/orr_window_store.sv $(RTL_EQUIV_ROOT)/broken/rtl/orr_window_store.sv
	$(call rtl_equiv,$(RTL_EQUIV_ROOT)/broken/front_pair,front_pair,$(RTL_EQUIV_ROOT)/broken/rtl)

# ------------------------------------------------------------------------------
# Netlist simulations
# ------------------------------------------------------------------------------

SCAN_NETLIST  ?= $(BUILD)/stitch_scan.v
SCAN_REPORT   ?= $(BUILD)/stitch_scan.rpt
RESET_NETLIST ?= $(NETLIST)

# Files that scan stitching writes beside its database
$(BUILD)/stitch_scan.v $(BUILD)/stitch_scan.rpt: $(BUILD)/stitch_scan.odb ;

# A random pattern through all nine chains at the shift period
scan-sim: $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(CHECK_BUILD)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) CHECK_BUILD=$(CHECK_BUILD) \
	  SIMULATION_FILES=$(CHECK_BUILD)/scan_shift.f \
	  SIMULATION='$(call SIMULATE_NETLIST,scan_shift_tb,$(CHECK_BUILD)/scan_shift.f,1)' \
	  tclsh scripts/scan_shift_sim.tcl

# The same on a copy with one scan input tied low, which fails
scan-sim-broken: export SCAN_CUT = 1
scan-sim-broken: scan-sim

# Control outputs known after both resets, in four states
xcheck: $(RESET_NETLIST)
	@mkdir -p $(CHECK_BUILD)
	RESET_NETLIST=$(RESET_NETLIST) CHECK_BUILD=$(CHECK_BUILD) \
	  SIMULATION_FILES=$(CHECK_BUILD)/reset_outputs.f \
	  SIMULATION='$(call SIMULATE_NETLIST,reset_outputs_tb,$(CHECK_BUILD)/reset_outputs.f,1)' \
	  tclsh scripts/reset_outputs_sim.tcl

# The same on a copy whose core reset port is tied high, which fails
xcheck-broken: export RESET_TIE = 1
xcheck-broken: xcheck

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

PICTURE_STAGE ?= detailed_place

picture: $(BUILD)/$(PICTURE_STAGE).odb
	STAGE=$(PICTURE_STAGE) $(LAYOUT) flow/write_def.tcl > $(BUILD)/write_def.log 2>&1
	PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$(BUILD)/$(PICTURE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# The routed block for the documents, cut to 48 colours to stay small
$(LAYOUT_PICTURE): $(BUILD)/finish.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(BUILD)/final/orr.def PICTURE_PNG=$(BUILD)/final/orr_layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/final/orr_layout.png -colors 48 PNG8:$@

# The change set among the update adders in the flight layout, for the
# floorplan document
doc/images/orr_change_set.png: $(OUTLINE_BUILD)/eco/final/orr.def scripts/spare_picture.py
	@mkdir -p $(dir $@) build/pictures
	python3 scripts/spare_picture.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $< build/pictures/change_set.svg
	convert build/pictures/change_set.svg -colors 16 PNG8:$@

# Standard cells of each unit, from a synthesis that keeps the units apart
UNITS_BUILD := build/units

unit-cells: $(RTL_SOURCES) tools/synth.tcl
	@mkdir -p $(UNITS_BUILD)
	SYNTH_BY_UNIT=1 RTL_FILES=$(RTL_FILES) SYNTH_DIR=$(UNITS_BUILD) $(SYNTHESIZE) > $(UNITS_BUILD)/synth.log 2>&1
	python3 scripts/unit_cells.py $(UNITS_BUILD)/cells.txt orr | tee $(UNITS_BUILD)/units.txt

# Standard cells from synthesis to the final layout, by what added them
cell-count: $(BUILD)/final/orr.gds
	python3 scripts/cell_count.py $(NETLIST) $(BUILD)/final/orr.def | tee $(BUILD)/cell_count.txt

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Early sign-off input and the whole sign-off
# ------------------------------------------------------------------------------

# The stitched, placed design as DEF, for the early constraint check
early-def: $(BUILD)/stitch_scan.odb
	STAGE=stitch_scan $(LAYOUT) flow/write_def.tcl > $(BUILD)/write_def.log 2>&1

# Every view to GDS, the sign-off command at both speed grades, and the
# project's own checks on the final netlist and DEF, for both revisions of
# one outline, then the chip top's acceptance of both, and both revisions at
# the crosstalk bound (on sign-off's extractions at or above 0, on the flow's,
# which is the hand-off SPEF's, at or above each check's floor) and against
# the grid's current limits.
# SIGNOFF_FLAGS=--record writes the figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-outline: gds handoff
	signoff run signoff/$(SIGNOFF_NAME).toml --out build/signoff/$(SIGNOFF_NAME) $(SIGNOFF_FLAGS)
	signoff run signoff/$(SIGNOFF_NAME)_130.toml --out build/signoff/$(SIGNOFF_NAME)_130 $(SIGNOFF_FLAGS)
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/final/orr.v
	$(MAKE) xcheck RESET_NETLIST=$(BUILD)/final/orr.v
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/final/orr.def
	$(MAKE) eco eco-rtl eco-handoff
	signoff run signoff/$(SIGNOFF_NAME)_eco.toml --out build/signoff/$(SIGNOFF_NAME)_eco $(SIGNOFF_FLAGS)
	signoff run signoff/$(SIGNOFF_NAME)_eco_130.toml --out build/signoff/$(SIGNOFF_NAME)_eco_130 $(SIGNOFF_FLAGS)
	$(MAKE) eco-eqcheck
	$(MAKE) eco-scan-sim
	$(MAKE) mask-diff
	$(MAKE) acceptance
	$(MAKE) si-timing
	$(MAKE) si-timing SI_SOURCE=flow
	$(MAKE) handoff-couplings
	$(MAKE) em-check

# One outline alone, or both side by side: the product's four sign-offs and
# the compact derivative's four. The netlist and the late change's RTL, which
# both outlines read, are made first.
.PHONY: signoff-outline signoff-product signoff-compact

signoff-product signoff-compact: signoff-%:
	$(MAKE) synth eco-rtl
	$(MAKE) OUTLINE=$* signoff-outline

signoff:
	$(MAKE) synth eco-rtl
	$(MAKE) -j2 signoff-product signoff-compact

# ------------------------------------------------------------------------------
# Centroid step ECO
# ------------------------------------------------------------------------------

# The RTL and testbench changes are patches in eco/, applied to copies of rtl/
# and tb/ that both outlines share. The layout change is made on each
# outline's routed base, which it only reads.
ECO_BUILD     := $(OUTLINE_BUILD)/eco
ECO_RTL       := build/eco/rtl
ECO_TB        := build/eco/tb
ECO_RTL_PATCH := eco/centroid_step.patch
ECO_TB_PATCH  := eco/centroid_step_tb.patch
ECO_TESTS     ?= workload overlap silence late_preamble,data_patterns df_bit full_list registers,clear_timing resets \
                 reset_transfer random_start ready_toggle dense,three_buffers
SRAM_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: eco eco-broken eco-rtl eco-bench eco-bench-broken eco-eqcheck eco-scan-sim

eco-rtl: $(ECO_RTL)/files.f $(ECO_TB)/bench.f

$(ECO_RTL)/files.f: rtl/files.f $(RTL_SOURCES) $(ECO_RTL_PATCH)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp rtl/*.sv $(ECO_RTL)/
	cd $(ECO_RTL) && patch -p1 --quiet < $(CURDIR)/$(ECO_RTL_PATCH)
	sed 's:^rtl/:$(ECO_RTL)/:' rtl/files.f > $@

$(ECO_TB)/orr_tb.sv: $(wildcard tb/*.sv tb/models/*.v) $(ECO_TB_PATCH)
	rm -rf $(ECO_TB)
	mkdir -p $(ECO_TB)
	cp -r tb/. $(ECO_TB)/
	cd $(ECO_TB) && patch -p1 --quiet < $(CURDIR)/$(ECO_TB_PATCH)

# Testbench file lists: the SRAM and clock gate models, an RTL file list and
# the patched testbench
define bench_list
	{ echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  for macro in 512x32 256x16 256x48 256x64 256x32; do \
	    echo $(SRAM_MODELS)/RM_IHPSG13_1P_$${macro}_c2_bm_bist.v; \
	  done; \
	  echo $(ECO_TB)/models/sg13g2_slgcp_1.v; \
	  cat $(1); \
	  echo $(ECO_TB)/orr_model.sv; \
	  echo $(ECO_TB)/orr_tb_pkg.sv; \
	  echo $(ECO_TB)/orr_tb.sv; } > $@
endef

$(ECO_TB)/bench.f: $(ECO_RTL)/files.f $(ECO_TB)/orr_tb.sv
	$(call bench_list,$(ECO_RTL)/files.f)

$(ECO_TB)/bench_base_rtl.f: rtl/files.f $(ECO_TB)/orr_tb.sv
	$(call bench_list,rtl/files.f)

# Each test passes on exit 0 and the testbench's own PASS line
define run_bench
	@mkdir -p $(ECO_BUILD)/bench
	@failed=0; \
	for test in $(2); do \
	  log=$(ECO_BUILD)/bench/$(3)$$test.log; \
	  if $(call SIMULATE_BENCH,orr_tb,$(1),$$test,1) > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "PASS  $$test"; \
	  else \
	    echo "FAIL  $$test: $$(grep -m1 '^BENCH\|rror' $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

eco-bench: $(ECO_TB)/bench.f
	$(call run_bench,$(ECO_TB)/bench.f,$(ECO_TESTS),)

# The changed testbench on the base RTL, which must fail
eco-bench-broken: $(ECO_TB)/bench_base_rtl.f
	$(call run_bench,$(ECO_TB)/bench_base_rtl.f,silence,base_rtl_)

# Synthesis of the changed RTL, by the flow's own synthesis script
$(ECO_BUILD)/synth/orr.v: $(ECO_RTL)/files.f tools/synth.tcl flow/settings.tcl flow/outline_product.tcl $(CONSTRAINTS)
	@mkdir -p $(ECO_BUILD)/synth
	FLOW_OUTLINE=product RTL_FILES=$(ECO_RTL)/files.f SYNTH_DIR=$(ECO_BUILD)/synth $(SYNTHESIZE) > $(ECO_BUILD)/synth/synth.log 2>&1

# The change wired onto the base's spare cells: the edits and the touched nets
# (flow/eco_spares.tcl), their routes with every other net held and the
# splice into the flight DEF (flow/eco_route.tcl, flow/eco_splice.py), then
# the flight database, netlist and timing (flow/eco_views.tcl). The base's
# database and views are only read.
ECO_FLOW  := flow/eco_spares.tcl flow/eco_step_pins.tcl flow/eco_queries.tcl flow/eco_timing.tcl
ECO_ROUTE := flow/eco_route.tcl flow/eco_splice.py

# Layers that the change's routes may reach: Via4 and above stay as in the base
ECO_TOP_LAYER := Metal4

eco_edits_command = FLOW_BUILD=$(1) ECO_BUILD=$(2) ECO_BLOCKED=$(2)/blocked_spares.txt \
  $(LAYOUT) flow/eco_spares.tcl > $(2)/eco_spares.log 2>&1 || { grep -m1 '^eco:\|Error' $(2)/eco_spares.log; exit 1; }

define eco_edits
	@mkdir -p $(2)
	$(call eco_edits_command,$(1),$(2))
endef

# A spare output that the base's wires shut in stops the router, which names
# it. The edits are then made again passing over such spares. A base pin of a
# touched net shut in by held wires stops it too; the held nets beside the pin
# are then released and routed again with the touched nets. Up to four rounds.
ECO_ROUNDS := 1 2 3 4 5 6 7 8

# Nets whose routes the change replaces: the touched ones and those released
ECO_ROUTED_NETS := $(ECO_BUILD)/route/routed_nets.txt

$(ECO_BUILD)/final/orr.def: $(BUILD)/finish.odb $(BUILD)/final/orr.spef $(BUILD)/final/orr.def \
  $(ECO_FLOW) $(ECO_ROUTE) $(FLOW_COMMON)
	@mkdir -p $(ECO_BUILD)/route $(ECO_BUILD)/final
	rm -f $(ECO_BUILD)/blocked_spares.txt $(ECO_BUILD)/released_nets.txt
	touch $(ECO_BUILD)/released_nets.txt
	for round in $(ECO_ROUNDS); do \
	  $(call eco_edits_command,$(BUILD),$(ECO_BUILD)); \
	  if ECO_PATCHED_DEF=$(ECO_BUILD)/patched.def ECO_TOUCHED_NETS=$(ECO_BUILD)/touched_nets.txt \
	       ECO_RELEASED=$(ECO_BUILD)/released_nets.txt \
	       ECO_ROUTE_BUILD=$(ECO_BUILD)/route ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	       $(LAYOUT) flow/eco_route.tcl > $(ECO_BUILD)/route/eco_route_$$round.log 2>&1; then \
	    cp $(ECO_BUILD)/route/eco_route_$$round.log $(ECO_BUILD)/route/eco_route.log; break; \
	  fi; \
	  if [ $$round = $(lastword $(ECO_ROUNDS)) ] || \
	     { [ ! -s $(ECO_BUILD)/route/blocked_spares.txt ] && [ ! -s $(ECO_BUILD)/route/released_nets.txt ]; }; then \
	    tail -5 $(ECO_BUILD)/route/eco_route_$$round.log; exit 1; \
	  fi; \
	  if [ -s $(ECO_BUILD)/route/blocked_spares.txt ]; then \
	    echo "round $$round: $$(wc -l < $(ECO_BUILD)/route/blocked_spares.txt) spares shut in, edits again"; \
	    cat $(ECO_BUILD)/route/blocked_spares.txt >> $(ECO_BUILD)/blocked_spares.txt; \
	  fi; \
	  if [ -s $(ECO_BUILD)/route/released_nets.txt ]; then \
	    echo "round $$round: $$(wc -l < $(ECO_BUILD)/route/released_nets.txt) held nets released beside shut-in base pins"; \
	    cat $(ECO_BUILD)/route/released_nets.txt >> $(ECO_BUILD)/released_nets.txt; \
	  fi; \
	done
	cat $(ECO_BUILD)/touched_nets.txt $(ECO_BUILD)/released_nets.txt > $(ECO_ROUTED_NETS)
	python3 flow/eco_splice.py --patched $(ECO_BUILD)/patched.def --touched $(ECO_ROUTED_NETS) \
	  --base $(BUILD)/final/orr.def --route-build $(ECO_BUILD)/route --top-layer $(ECO_TOP_LAYER) \
	  splice --routed $(ECO_BUILD)/route/routed.def --flight $@.new --report $(ECO_BUILD)/route/eco_splice.rpt
	mv $@.new $@

$(ECO_BUILD)/patched.def $(ECO_BUILD)/touched_nets.txt $(ECO_ROUTED_NETS): $(ECO_BUILD)/final/orr.def ;

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/final/orr.def flow/eco_views.tcl flow/eco_timing.tcl $(FLOW_COMMON)
	ECO_BUILD=$(ECO_BUILD) $(LAYOUT) flow/eco_views.tcl > $(ECO_BUILD)/eco_views.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_views.log; exit 1; }

$(ECO_BUILD)/final/orr.v $(ECO_BUILD)/final/orr.spef: $(ECO_BUILD)/eco.odb ;

$(BUILD)/final/orr.spef $(BUILD)/final/orr.def: $(BUILD)/finish.odb ;

# The chains are the base's: the change reconnects no scan pin
$(ECO_BUILD)/stitch_scan.rpt: $(BUILD)/stitch_scan.rpt
	@mkdir -p $(ECO_BUILD)
	cp $< $@

# The edits on a base copy whose top step gate on the sign reads centroid
# bit 9, which the script must refuse, so this fails
ECO_BROKEN := $(ECO_BUILD)/broken

eco-broken: $(BUILD)/finish.odb $(ECO_FLOW) flow/eco_broken_base.tcl
	@mkdir -p $(ECO_BROKEN)/base $(ECO_BROKEN)/eco
	BROKEN_BUILD=$(ECO_BROKEN)/base $(LAYOUT) flow/eco_broken_base.tcl > $(ECO_BROKEN)/base.log 2>&1 \
	  || { tail -5 $(ECO_BROKEN)/base.log; exit 1; }
	$(call eco_edits,$(ECO_BROKEN)/base,$(ECO_BROKEN)/eco)

# A flight DEF whose held net has moved by one track, which the splice check
# refuses, so this fails
eco-route-broken: $(ECO_BUILD)/final/orr.def
	python3 flow/eco_splice.py --touched $(ECO_ROUTED_NETS) \
	  shift --flight $(ECO_BUILD)/final/orr.def --out $(ECO_BUILD)/route/moved.def
	python3 flow/eco_splice.py --patched $(ECO_BUILD)/patched.def --touched $(ECO_ROUTED_NETS) \
	  --base $(BUILD)/final/orr.def --route-build $(ECO_BUILD)/route --top-layer $(ECO_TOP_LAYER) \
	  verify --flight $(ECO_BUILD)/route/moved.def --report $(ECO_BUILD)/route/moved.rpt

$(ECO_BUILD)/final/orr.gds: $(ECO_BUILD)/final/orr.def $(GDS_INPUTS)
	FINAL_DEF=$(ECO_BUILD)/final/orr.def FINAL_GDS=$@ \
	  klayout -zz -r flow/stream_gds.py > $(ECO_BUILD)/stream_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/stream_gds.log; exit 1; }

# Release 1.1's placed change (flow/eco.tcl) on this base, which adds cells:
# the flight revision's fallback, built apart
ECO_PLACED := $(OUTLINE_BUILD)/eco_placed

.PHONY: eco-placed
eco-placed: $(BUILD)/finish.odb $(BUILD)/final/orr.spef flow/eco.tcl $(ECO_FLOW) $(FLOW_COMMON)
	@mkdir -p $(ECO_PLACED)
	ECO_BUILD=$(ECO_PLACED) $(LAYOUT) flow/eco.tcl > $(ECO_PLACED)/eco.log 2>&1 || { tail -20 $(ECO_PLACED)/eco.log; exit 1; }

# The synthesized changed RTL is the reference of the equivalence checks
eco: $(ECO_BUILD)/final/orr.gds $(ECO_BUILD)/synth/orr.v

# The ECO netlist against the changed RTL
eco-eqcheck: $(ECO_BUILD)/final/orr.v $(ECO_BUILD)/synth/orr.v
	$(EQUIVALENCE) $(ECO_BUILD)/final/orr.v $(ECO_BUILD)/synth/stages $(ECO_BUILD)/eqcheck $(ECO_RTL)/files.f

# Shift through every chain of the ECO netlist, with its chain table. The
# netlist is up to date here, so the inner make leaves its database alone.
eco-scan-sim: $(ECO_BUILD)/final/orr.v $(ECO_BUILD)/stitch_scan.rpt
	$(MAKE) -o $(ECO_BUILD)/eco.odb scan-sim SCAN_NETLIST=$(ECO_BUILD)/final/orr.v \
	  SCAN_REPORT=$(ECO_BUILD)/stitch_scan.rpt CHECK_BUILD=$(ECO_BUILD)/checks

# Slack by path class of both revisions at both grades (flow/grade_timing.tcl),
# on the router's extraction scaled to each corner
GRADE_TIMING := $(OUTLINE_BUILD)/grade_timing
GRADE_SDC_115 := constraints/orr_func.sdc
GRADE_SDC_130 := constraints/orr_func_130.sdc

.PHONY: grade-timing
grade-timing: $(BUILD)/finish.odb $(BUILD)/final/orr.spef $(ECO_BUILD)/eco.odb $(ECO_BUILD)/final/orr.spef flow/grade_timing.tcl
	@mkdir -p $(GRADE_TIMING)
	for grade in 115 130; do \
	  sdc=$$(if [ $$grade = 115 ]; then echo $(GRADE_SDC_115); else echo $(GRADE_SDC_130); fi); \
	  GRADE_DB=$(BUILD)/finish.odb GRADE_SPEF=$(BUILD)/final/orr.spef GRADE_SDC=$$sdc \
	    GRADE_OUT=$(GRADE_TIMING)/base_$$grade.rpt $(LAYOUT) flow/grade_timing.tcl > $(GRADE_TIMING)/base_$$grade.log 2>&1 || exit 1; \
	  GRADE_DB=$(ECO_BUILD)/eco.odb GRADE_SPEF=$(ECO_BUILD)/final/orr.spef GRADE_SDC=$$sdc \
	    GRADE_OUT=$(GRADE_TIMING)/flight_$$grade.rpt $(LAYOUT) flow/grade_timing.tcl > $(GRADE_TIMING)/flight_$$grade.log 2>&1 || exit 1; \
	done
	cat $(GRADE_TIMING)/*.rpt

# ------------------------------------------------------------------------------
# Hand-off views of the late change, and the chip top's acceptance run
# ------------------------------------------------------------------------------

.PHONY: eco-handoff check-revisions check-revisions-broken acceptance acceptance-base acceptance-eco acceptance-base-130 acceptance-eco-130 \
  acceptance-broken acceptance-broken-grade acceptance-broken-period mask-diff mask-diff-broken

ECO_HANDOFF := $(ECO_BUILD)/handoff

$(eval $(call handoff_views,$(ECO_BUILD)/eco.odb,$(ECO_BUILD)/final/orr.gds,$(ECO_HANDOFF)))

eco-handoff: $(call handoff_files,,,$(ECO_HANDOFF))

# Port slack from the views may differ from the flat sign-off's by 25 ps,
# half the hold uncertainty, so a port that meets its budget on the views
# keeps most of that margin flat. The views carry the router's own extraction
# and delay calculation and the model's table interpolation, sign-off its own
# extraction and timer.
ACCEPTANCE      := $(OUTLINE_BUILD)/acceptance
SLACK_TOLERANCE := 0.025
PYTHON_EXE      ?= python3

# Both revisions' abstracts and pin orders alike in outline, pins and layers
check-revisions: $(HANDOFF)/orr_pins.csv $(ECO_HANDOFF)/orr_pins.csv
	tclsh scripts/acceptance/revisions.tcl $(HANDOFF) $(ECO_HANDOFF)

# The same against a copy of the late change's abstract with downlink_valid
# moved two pitches north, which fails
check-revisions-broken: $(HANDOFF)/orr_pins.csv $(ECO_HANDOFF)/orr_pins.csv
	rm -rf $(ACCEPTANCE)/moved_pin
	mkdir -p $(ACCEPTANCE)/moved_pin
	cp $(ECO_HANDOFF)/orr_pins.csv $(ACCEPTANCE)/moved_pin/
	awk '/^  PIN downlink_valid$$/ { pin = 1 } /^  END downlink_valid$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$3 += 10.08; $$5 += 10.08 } { print }' \
	  $(ECO_HANDOFF)/orr.lef > $(ACCEPTANCE)/moved_pin/orr.lef
	tclsh scripts/acceptance/revisions.tcl $(HANDOFF) $(ACCEPTANCE)/moved_pin

# Speed grades: the chip top's clk period and the function mode of the
# hand-off SDC. Sign-off calls the function mode func at both grades.
grade_period_115 := 8.70
grade_period_130 := 7.69
grade_mode_115   := func
grade_mode_130   := func_130

# Flat port slack of each revision at each grade, from sign-off's own timing
SIGNOFF_CONFIGS := $(wildcard signoff/*.toml)

$(OUTLINE_BUILD)/signoff_slack/report.json: $(BUILD)/final/orr.gds $(SIGNOFF_CONFIGS) $(CONSTRAINTS)
	signoff run signoff/$(SIGNOFF_NAME).toml --only slack --out $(OUTLINE_BUILD)/signoff_slack -j 4

$(OUTLINE_BUILD)/signoff_eco_slack/report.json: $(ECO_BUILD)/final/orr.gds $(SIGNOFF_CONFIGS) $(CONSTRAINTS)
	signoff run signoff/$(SIGNOFF_NAME)_eco.toml --only slack --out $(OUTLINE_BUILD)/signoff_eco_slack -j 4

$(OUTLINE_BUILD)/signoff_130_slack/report.json: $(BUILD)/final/orr.gds $(SIGNOFF_CONFIGS) $(CONSTRAINTS)
	signoff run signoff/$(SIGNOFF_NAME)_130.toml --only slack --out $(OUTLINE_BUILD)/signoff_130_slack -j 4

$(OUTLINE_BUILD)/signoff_eco_130_slack/report.json: $(ECO_BUILD)/final/orr.gds $(SIGNOFF_CONFIGS) $(CONSTRAINTS)
	signoff run signoff/$(SIGNOFF_NAME)_eco_130.toml --only slack --out $(OUTLINE_BUILD)/signoff_eco_130_slack -j 4

# Acceptance of one revision at one grade: name, views, flat timing, grade.
# Pin check, floorplan of four copies and port timing against the flat
# sign-off at each corner, on the outline's planned die (PLANNED_OUTLINE above:
# the product's frozen with the RTL, specification section 7, and the compact
# one fixed after its first routed run, floorplan document section 11)

define acceptance_run
	REVISION=$(1) VIEWS=$(2) FLAT_TIMING=$(3) ACCEPTANCE_DIR=$(ACCEPTANCE)/$(1) PLANNED_OUTLINE='$(PLANNED_OUTLINE)' \
	  GRADE=$(4) CLK_PERIOD=$(grade_period_$(4)) FUNC_MODE=$(grade_mode_$(4)) \
	  CORNERS='$(HANDOFF_CORNERS)' SLACK_TOLERANCE=$(SLACK_TOLERANCE) \
	  LAYOUT='$(LAYOUT)' PYTHON='$(PYTHON_EXE)' tclsh scripts/acceptance/run.tcl
endef

ACCEPTANCE_SCRIPTS := $(wildcard scripts/acceptance/*)

acceptance-base: $(call handoff_files,,,$(HANDOFF)) $(OUTLINE_BUILD)/signoff_slack/report.json $(ACCEPTANCE_SCRIPTS)
	$(call acceptance_run,base,$(HANDOFF),$(OUTLINE_BUILD)/signoff_slack,115)

acceptance-eco: $(call handoff_files,,,$(ECO_HANDOFF)) $(OUTLINE_BUILD)/signoff_eco_slack/report.json $(ACCEPTANCE_SCRIPTS)
	$(call acceptance_run,eco,$(ECO_HANDOFF),$(OUTLINE_BUILD)/signoff_eco_slack,115)

acceptance-base-130: $(call handoff_files,,,$(HANDOFF)) $(OUTLINE_BUILD)/signoff_130_slack/report.json $(ACCEPTANCE_SCRIPTS)
	$(call acceptance_run,base_130,$(HANDOFF),$(OUTLINE_BUILD)/signoff_130_slack,130)

acceptance-eco-130: $(call handoff_files,,,$(ECO_HANDOFF)) $(OUTLINE_BUILD)/signoff_eco_130_slack/report.json $(ACCEPTANCE_SCRIPTS)
	$(call acceptance_run,eco_130,$(ECO_HANDOFF),$(OUTLINE_BUILD)/signoff_eco_130_slack,130)

acceptance: acceptance-base acceptance-eco acceptance-base-130 acceptance-eco-130 check-revisions

# The base's views with downlink_ready renamed in the Liberty views, the
# netlist and the GDS (a name of the same length there), which fails
acceptance-broken: $(call handoff_files,,,$(HANDOFF)) $(OUTLINE_BUILD)/signoff_slack/report.json $(ACCEPTANCE_SCRIPTS)
	rm -rf $(ACCEPTANCE)/renamed_pin
	mkdir -p $(ACCEPTANCE)/renamed_pin/views
	cp $(call handoff_files,,,$(HANDOFF)) $(ACCEPTANCE)/renamed_pin/views/
	sed -i 's/"downlink_ready"/"downlink_rdy"/' $(ACCEPTANCE)/renamed_pin/views/orr_*.lib
	sed -i 's/\<downlink_ready\>/downlink_rdy/g' $(ACCEPTANCE)/renamed_pin/views/orr.v
	LC_ALL=C sed -i 's/downlink_ready/downlink_readY/g' $(ACCEPTANCE)/renamed_pin/views/orr.gds
	$(call acceptance_run,renamed_pin,$(ACCEPTANCE)/renamed_pin/views,$(OUTLINE_BUILD)/signoff_slack,115)

# The base's views with an abstract 10.08 um wider than the planned outline,
# which fails the floorplan step
acceptance-broken-outline: $(call handoff_files,,,$(HANDOFF)) $(OUTLINE_BUILD)/signoff_slack/report.json $(ACCEPTANCE_SCRIPTS)
	rm -rf $(ACCEPTANCE)/wide_outline
	mkdir -p $(ACCEPTANCE)/wide_outline/views
	cp $(call handoff_files,,,$(HANDOFF)) $(ACCEPTANCE)/wide_outline/views/
	awk '$$1 == "SIZE" { $$2 += 10.08 } { print }' $(HANDOFF)/orr.lef > $(ACCEPTANCE)/wide_outline/views/orr.lef
	$(call acceptance_run,wide_outline,$(ACCEPTANCE)/wide_outline/views,$(OUTLINE_BUILD)/signoff_slack,115)

# The base's views at 130 MHz with the product's function-mode SDC in place of
# the grade's, which fails the flat step by the 1.01 ns between the periods
acceptance-broken-grade: $(call handoff_files,,,$(HANDOFF)) $(OUTLINE_BUILD)/signoff_130_slack/report.json $(ACCEPTANCE_SCRIPTS)
	rm -rf $(ACCEPTANCE)/product_sdc
	mkdir -p $(ACCEPTANCE)/product_sdc/views
	cp $(call handoff_files,,,$(HANDOFF)) $(ACCEPTANCE)/product_sdc/views/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF)/orr_func_$$corner.sdc $(ACCEPTANCE)/product_sdc/views/orr_func_130_$$corner.sdc || exit 1; \
	done
	$(call acceptance_run,product_sdc,$(ACCEPTANCE)/product_sdc/views,$(OUTLINE_BUILD)/signoff_130_slack,130)

# The base's views at 130 MHz timed in a top whose clk runs at the product's
# 8.70 ns, which fails the model step against the grade's flat sign-off
acceptance-broken-period: grade_period_130 := $(grade_period_115)
acceptance-broken-period: $(call handoff_files,,,$(HANDOFF)) $(OUTLINE_BUILD)/signoff_130_slack/report.json $(ACCEPTANCE_SCRIPTS)
	$(call acceptance_run,product_period,$(HANDOFF),$(OUTLINE_BUILD)/signoff_130_slack,130)

# Masks that differ between the base's GDS and the late change's, compared
# layer by layer on the flattened top cell. The late change is metal-only, so
# a difference on any layer other than Metal1 to TopMetal2 and their vias fails.
MASK_DIFF        := $(ECO_BUILD)/mask_diff
MASK_DIFF_INPUTS := $(BUILD)/final/orr.gds $(ECO_BUILD)/final/orr.gds scripts/mask_diff.py

# Base, flight GDS, report, then any further variables
define compare_masks
	BASE_GDS=$(1) FLIGHT_GDS=$(2) TOP_CELL=orr $(4) \
	  klayout -zz -r scripts/mask_diff.py > $(3) 2> $(MASK_DIFF)/$(notdir $(basename $(3))).log \
	  || { tail -n 12 $(3) $(MASK_DIFF)/$(notdir $(basename $(3))).log; exit 1; }
endef

mask-diff: $(MASK_DIFF_INPUTS)
	@mkdir -p $(ECO_HANDOFF) $(MASK_DIFF)
	$(call compare_masks,$(BUILD)/final/orr.gds,$(ECO_BUILD)/final/orr.gds,$(ECO_HANDOFF)/orr_masks.txt)
	sed -n '/^Masks that differ/,$$p' $(ECO_HANDOFF)/orr_masks.txt

# The same on a copy of the late change's GDS with a 2 um square added on
# Activ inside the die, which fails
mask-diff-broken: $(MASK_DIFF_INPUTS)
	@mkdir -p $(MASK_DIFF)
	$(call compare_masks,$(BUILD)/final/orr.gds,$(ECO_BUILD)/final/orr.gds,$(MASK_DIFF)/orr_masks_activ.txt,ADDED_LAYER=Activ ADDED_GDS=$(MASK_DIFF)/orr_activ.gds)

# ------------------------------------------------------------------------------
# Regions of the macro arrangement at global routing
# ------------------------------------------------------------------------------

# Free area, cells, gcell edges over capacity and crossing paths in each
# region of the outline's arrangement, from its global-routing database
REGION_REPORT_FILE ?= $(BUILD)/region_report.txt

.PHONY: region-report region-report-broken

region-report: $(BUILD)/global_route.odb scripts/region_report.tcl $(FLOW_COMMON)
	@mkdir -p $(dir $(REGION_REPORT_FILE))
	REGION_REPORT=$(REGION_REPORT_FILE) $(LAYOUT) scripts/region_report.tcl \
	  > $(basename $(REGION_REPORT_FILE)).log 2>&1 || { tail -5 $(basename $(REGION_REPORT_FILE)).log; exit 1; }
	cat $(REGION_REPORT_FILE)

# The same on a copy of the congestion report that ends in an entry whose box
# line is cut short, which fails
region-report-broken: $(BUILD)/global_route.odb scripts/region_report.tcl $(FLOW_COMMON)
	@mkdir -p $(CHECK_BUILD)
	{ cat $(wildcard $(BUILD)/global_route_congestion.rpt) /dev/null; \
	  printf 'violation type: Vertical congestion\n\tsrcs: net:clk\n\tcomment: capacity:10 usage:11\n\tbbox = (100.0000, 100.0000) - (107.2\n'; } \
	  > $(CHECK_BUILD)/region_broken_congestion.rpt
	REGION_CONGESTION=$(CHECK_BUILD)/region_broken_congestion.rpt REGION_REPORT=$(CHECK_BUILD)/region_broken.txt \
	  $(LAYOUT) scripts/region_report.tcl > $(CHECK_BUILD)/region_broken.log 2>&1 || { tail -1 $(CHECK_BUILD)/region_broken.log; exit 1; }

# ------------------------------------------------------------------------------
# Delivery split of the bench runs, metal density
# ------------------------------------------------------------------------------

DELIVERY      := build/delivery
DELIVERY_RUNS := workload overlap
DELIVERY_LOGS := $(foreach run,$(DELIVERY_RUNS),$(DELIVERY)/$(run).log)

.PHONY: delivery-split delivery-split-broken delivery-split-broken-count metal-density

# The locked testbench with scripts/delivery_monitor.sv bound into it
$(DELIVERY)/bench.f: rtl/files.f
	@mkdir -p $(DELIVERY)
	{ echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  for macro in 512x32 256x16 256x48 256x64 256x32; do \
	    echo $(SRAM_MODELS)/RM_IHPSG13_1P_$${macro}_c2_bm_bist.v; \
	  done; \
	  echo tb/models/sg13g2_slgcp_1.v; \
	  cat rtl/files.f; \
	  for file in tb/orr_model.sv tb/orr_tb_pkg.sv tb/orr_tb.sv scripts/delivery_monitor.sv; do \
	    echo $$file; \
	  done; } > $@

$(DELIVERY)/obj/orr_tb: $(DELIVERY)/bench.f $(RTL_SOURCES) $(wildcard tb/*.sv tb/models/*.v) scripts/delivery_monitor.sv
	$(call BUILD_BENCH_VERILATOR,orr_tb,$(DELIVERY)/bench.f,$(DELIVERY)/obj) > $(DELIVERY)/build.log 2>&1 \
	  || { tail -20 $(DELIVERY)/build.log; exit 1; }

# A run that fails keeps its log beside the target
$(DELIVERY_LOGS): $(DELIVERY)/%.log: $(DELIVERY)/obj/orr_tb
	$(DELIVERY)/obj/orr_tb +test=$* > $@.run 2>&1 || { tail -5 $@.run; exit 1; }
	mv $@.run $@

$(DELIVERY)/split.md: $(DELIVERY_LOGS) scripts/delivery_split.py
	python3 scripts/delivery_split.py $(DELIVERY_LOGS) > $@

delivery-split: $(DELIVERY)/split.md
	cat $<

# The workload log with one reply line removed, which the tally refuses
delivery-split-broken: $(DELIVERY_LOGS)
	grep -v '^DELIVERY reply 17 ' $(DELIVERY)/workload.log > $(DELIVERY)/workload_removed.log
	! cmp -s $(DELIVERY)/workload.log $(DELIVERY)/workload_removed.log
	python3 scripts/delivery_split.py $(DELIVERY)/workload_removed.log $(DELIVERY)/overlap.log

# The same with the first reply that left as reply A counted as lost
delivery-split-broken-count: $(DELIVERY_LOGS)
	sed '0,/ as_a 1 as_b 0$$/s// as_a 0 as_b 0/' $(DELIVERY)/workload.log > $(DELIVERY)/workload_count.log
	! cmp -s $(DELIVERY)/workload.log $(DELIVERY)/workload_count.log
	python3 scripts/delivery_split.py $(DELIVERY)/workload_count.log $(DELIVERY)/overlap.log

# The GDS is read as the flow left it (make gds), so no layout stage runs here
DENSITY     := $(OUTLINE_BUILD)/density
DENSITY_GDS ?= $(BUILD)/final/orr.gds

metal-density:
	@mkdir -p $(DENSITY)
	sha256sum $(DENSITY_GDS) > $(DENSITY)/gds.sha256
	python3 scripts/metal_density.py $(DENSITY_GDS) orr > $(DENSITY)/density.txt \
	  || { cat $(DENSITY)/density.txt; exit 1; }
	cat $(DENSITY)/gds.sha256 $(DENSITY)/density.txt

# ------------------------------------------------------------------------------
# Crosstalk bound and electromigration
# ------------------------------------------------------------------------------

include flow/si.mk
include flow/si_windows.mk
include scripts/em.mk

# ------------------------------------------------------------------------------
# CONF_SHIFT through demodulation
# ------------------------------------------------------------------------------

include tests/conf_shift/conf_shift.mk
