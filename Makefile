# ------------------------------------------------------------------------------
# Makefile
# Synthesis and layout flow of the orr block
# ------------------------------------------------------------------------------

include tools/tools.mk

BUILD     ?= build/flow
RTL_FILES ?= rtl/files.f

RTL_SOURCES := $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_FILES) 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/queries.tcl flow/read_design.tcl $(CONSTRAINTS)

export FLOW_BUILD = $(BUILD)
export NETLIST    = $(BUILD)/synth/orr.v

.PHONY: all synth place ci-flow eqcheck check-floorplan picture clean FORCE
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Its stamp holds one hash over the inputs and the command line, and is
# rewritten only when that hash changes.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(1)'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth/orr.v

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(SYNTHESIZE),tools/synth.tcl flow/settings.tcl $(RTL_FILES) $(RTL_SOURCES) $(CONSTRAINTS))

$(BUILD)/synth/orr.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/synth
	RTL_FILES=$(RTL_FILES) SYNTH_DIR=$(BUILD)/synth $(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1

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

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/orr.v))
$(eval $(call layout_stage,scan,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(BUILD)/scan.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,stitch_scan,$(BUILD)/global_place.odb))
$(eval $(call layout_stage,detailed_place,$(BUILD)/stitch_scan.odb))
$(eval $(call layout_stage,cts,$(BUILD)/detailed_place.odb))
$(eval $(call layout_stage,global_route,$(BUILD)/cts.odb))

place: detailed_place

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# A stitched design held to the floorplan and scan targets of the settings
CHECK_STAGE ?= stitch_scan

check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_DB=$(BUILD)/$(CHECK_STAGE).odb $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.log 2>&1 || { cat $(BUILD)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/check_floorplan.log

# Synthesis and the flow through global placement and scan stitching, which
# stop at an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or a supply pin off the grid
ci-flow: check-floorplan

# The last netlist of ci-flow against the RTL
EQUIVALENCE_NETLIST ?= $(BUILD)/stitch_scan.v

eqcheck: $(BUILD)/stitch_scan.odb
	$(EQUIVALENCE) $(EQUIVALENCE_NETLIST) $(BUILD)/synth/stages $(BUILD)/eqcheck $(RTL_FILES)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

PICTURE_STAGE ?= detailed_place

picture: $(BUILD)/$(PICTURE_STAGE).odb
	STAGE=$(PICTURE_STAGE) $(LAYOUT) flow/write_def.tcl > $(BUILD)/write_def.log 2>&1
	PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$(BUILD)/$(PICTURE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

clean:
	rm -rf $(BUILD)
