# ------------------------------------------------------------------------------
# si.mk
# Setup and hold at the crosstalk bound
# ------------------------------------------------------------------------------

# Both revisions of the outline, each at both corners in the function mode at
# both grades and in the shift mode. SI_SOURCE=signoff (the release figures)
# times sign-off's own corner extractions, made by its parasitics check;
# SI_SOURCE=flow times the flow's nominal extraction with its capacitance
# scaled to each corner, which is also the hand-off SPEF's; there a check
# passes at or above its floor in SI_FLOORS (0 where none is listed), the
# figure at which release 1.5 listed its miss. Each source keeps its results
# in a folder of its own.
SI_BUILD   := $(OUTLINE_BUILD)/si
SI_SOURCE  ?= signoff
SI_RESULTS  = $(if $(filter flow,$(SI_SOURCE)),$(SI_BUILD)/flow,$(SI_BUILD))
SI_FLOORS  := flow/si_flow_floors.tsv
SI_REPORT_FLOORS = $(if $(filter flow,$(SI_SOURCE)),$(SI_FLOORS) $(OUTLINE))
SI_JOBS    := 6
# Each session on two threads; the layout stages keep the outline's count
SI_LAYOUT  = $(subst -threads $(LAYOUT_THREADS),-threads 2,$(LAYOUT))
SI_MODES   := func_115:constraints/orr_func.sdc func_130:constraints/orr_func_130.sdc shift:constraints/orr_shift.sdc
SI_CORNERS := slow:slow_1p08V_125C:1.12 fast:fast_1p32V_m40C:0.88
SI_SCRIPTS := flow/si_timing.tcl flow/settings.tcl scripts/si_report.py $(SI_FLOORS)

si_db_base     = $(BUILD)/finish.odb
si_db_flight   = $(ECO_BUILD)/eco.odb
si_spef_base   = $(BUILD)/final/orr.spef
si_spef_flight = $(ECO_BUILD)/final/orr.spef
si_config_base   = $(SIGNOFF_NAME)
si_config_flight = $(SIGNOFF_NAME)_eco

.PHONY: si-timing si-extract si-sessions si-timing-broken si-timing-broken-report si-timing-broken-floors

# Sign-off's corner extractions of each revision, made again when the final
# DEF or the configuration changed in content
si_def_base   = $(BUILD)/final/orr.def
si_def_flight = $(ECO_BUILD)/final/orr.def

si-extract: $(si_db_base) $(si_db_flight)
ifeq ($(SI_SOURCE),signoff)
	@mkdir -p $(SI_BUILD)
	for revision in base flight; do \
	  if [ $$revision = base ]; then config=$(si_config_base); def=$(si_def_base); else config=$(si_config_flight); def=$(si_def_flight); fi; \
	  stamp=$(SI_BUILD)/$$revision.extract.sha256; \
	  sha256sum $$def signoff/$$config.toml > $$stamp.new; \
	  if cmp -s $$stamp.new $$stamp && [ -f $(SI_BUILD)/$$revision/signoff/parasitics/fast_1p32V_m40C.spef ]; then rm $$stamp.new; continue; fi; \
	  rm -f $$stamp; \
	  signoff run signoff/$$config.toml --only parasitics --out $(SI_BUILD)/$$revision/signoff \
	    > $(SI_BUILD)/$$revision.extract.log 2>&1 || { tail -n 5 $(SI_BUILD)/$$revision.extract.log; exit 1; }; \
	  mv $$stamp.new $$stamp; \
	done
endif

si-sessions: si-extract $(SI_SCRIPTS)
	@mkdir -p $(SI_RESULTS)
	rm -f $(SI_RESULTS)/sessions.txt
	for revision in base flight; do \
	  for corner in $(SI_CORNERS); do \
	    for mode in $(SI_MODES); do \
	      echo $$revision $$corner $$mode | tr ':' ' ' >> $(SI_RESULTS)/sessions.txt; \
	    done; \
	  done; \
	done
	xargs -P $(SI_JOBS) -L 1 sh -c '\
	  revision=$$0 corner=$$1 name=$$2 scale=$$3 mode=$$4 sdc=$$5; \
	  if [ $$revision = base ]; then db=$(si_db_base); spef=$(si_spef_base); else db=$(si_db_flight); spef=$(si_spef_flight); fi; \
	  if [ $(SI_SOURCE) = signoff ]; then spef=$(SI_BUILD)/$$revision/signoff/parasitics/$$name.spef; scale=; fi; \
	  out=$(SI_RESULTS)/$$revision/$${corner}_$$mode; mkdir -p $(SI_RESULTS)/$$revision; \
	  SI_DB=$$db SI_SPEF=$$spef SI_CAP_SCALE=$$scale SI_CORNER=$$corner SI_SDC=$$sdc SI_OUT=$$out \
	    $(SI_LAYOUT) flow/si_timing.tcl > $$out.log 2>&1 \
	    || { echo "si-timing: session $$out failed"; tail -n 3 $$out.log; exit 255; }' \
	  < $(SI_RESULTS)/sessions.txt

si-timing: si-sessions
	python3 scripts/si_report.py $(SI_RESULTS) $(SI_SOURCE) $(SI_REPORT_FLOORS) > $(SI_RESULTS)/si_timing.txt || { cat $(SI_RESULTS)/si_timing.txt; exit 1; }
	cat $(SI_RESULTS)/si_timing.txt

# A copy of the base's slow extraction with its couplings removed, which the
# session refuses
si-timing-broken: $(si_db_base) $(SI_SCRIPTS)
	@mkdir -p $(SI_BUILD)/broken
	awk '/^\*CAP/ {cap = 1} /^\*(RES|END|CONN|D_NET)/ {cap = 0} !(cap && NF == 4 && $$1 ~ /^[0-9]/)' \
	  $(si_spef_base) > $(SI_BUILD)/broken/uncoupled.spef
	SI_DB=$(si_db_base) SI_SPEF=$(SI_BUILD)/broken/uncoupled.spef SI_CAP_SCALE=1.12 SI_CORNER=slow \
	  SI_SDC=constraints/orr_func_130.sdc SI_OUT=$(SI_BUILD)/broken/slow_func_130 \
	  $(SI_LAYOUT) flow/si_timing.tcl > $(SI_BUILD)/broken/slow_func_130.log 2>&1 \
	  || { grep -m1 'no coupling' $(SI_BUILD)/broken/slow_func_130.log; exit 1; }

# The summary on a copy of the results with one session's table cut short,
# which it refuses
si-timing-broken-report:
	rm -rf $(SI_BUILD)/broken_report
	for revision in base flight; do \
	  mkdir -p $(SI_BUILD)/broken_report/$$revision; \
	  cp $(SI_BUILD)/$$revision/*.tsv $(SI_BUILD)/$$revision/*.endpoints $(SI_BUILD)/broken_report/$$revision/; \
	done
	head -n 5 $(SI_BUILD)/base/fast_shift.tsv > $(SI_BUILD)/broken_report/base/fast_shift.tsv
	python3 scripts/si_report.py $(SI_BUILD)/broken_report $(SI_SOURCE)

# The flow-extraction summary on a copy of its results in which the base's
# worst setup at 130 MHz at the bound is 1 ps below its floor, which it
# refuses
si-timing-broken-floors:
	rm -rf $(SI_BUILD)/broken_floors
	for revision in base flight; do \
	  mkdir -p $(SI_BUILD)/broken_floors/$$revision; \
	  cp $(SI_BUILD)/flow/$$revision/*.tsv $(SI_BUILD)/flow/$$revision/*.endpoints $(SI_BUILD)/broken_floors/$$revision/; \
	done
	floor=$$(awk -F'\t' -v o=$(OUTLINE) '$$1 == o && $$2 == "base" && $$3 == "func_130" && $$4 == "slow" && $$5 == "setup" {print $$6}' $(SI_FLOORS)); \
	  test -n "$$floor" || { echo "no floor for the base's setup at 130 MHz"; exit 2; }; \
	  awk -F'\t' -v OFS='\t' -v w=$$(awk -v f=$$floor 'BEGIN {printf "%.3f", f - 0.001}') \
	    '$$1 == "all" && $$2 == "setup" && $$3 == "bound" {$$4 = w} {print}' \
	    $(SI_BUILD)/flow/base/slow_func_130.tsv > $(SI_BUILD)/broken_floors/base/slow_func_130.tsv
	python3 scripts/si_report.py $(SI_BUILD)/broken_floors flow $(SI_FLOORS) $(OUTLINE)

# The worst paths of the base at the bound, their nets and each net's
# largest couplings by net pair: setup at the slow corner at 130 MHz, hold at
# the fast corner
SI_VICTIM_PATHS ?= 10

.PHONY: si-victims

si-victims: si-extract flow/si_victims.tcl
	@mkdir -p $(SI_BUILD)/victims
	for case in slow:slow_1p08V_125C:1.12:setup fast:fast_1p32V_m40C:0.88:hold; do \
	  corner=$${case%%:*}; rest=$${case#*:}; name=$${rest%%:*}; rest=$${rest#*:}; scale=$${rest%%:*}; check=$${rest#*:}; \
	  spef=$(si_spef_base); \
	  if [ $(SI_SOURCE) = signoff ]; then spef=$(SI_BUILD)/base/signoff/parasitics/$$name.spef; scale=; fi; \
	  SI_DB=$(si_db_base) SI_SPEF=$$spef SI_CAP_SCALE=$$scale SI_CORNER=$$corner SI_CHECK=$$check \
	    SI_PATHS=$(SI_VICTIM_PATHS) SI_SDC=constraints/orr_func_130.sdc SI_OUT=$(SI_BUILD)/victims/base_$${corner}_$$check.txt \
	    $(SI_LAYOUT) flow/si_victims.tcl > $(SI_BUILD)/victims/base_$${corner}_$$check.log 2>&1 \
	    || { tail -n 3 $(SI_BUILD)/victims/base_$${corner}_$$check.log; exit 1; }; \
	done
	grep -h '^endpoint' $(SI_BUILD)/victims/base_*.txt

# ------------------------------------------------------------------------------
# The two extractions' couplings side by side
# ------------------------------------------------------------------------------

# The base's nominal extraction by the flow against sign-off's typical one, the
# extraction rules that sign-off reads, and the coupling per um of parallel run
# by layer and track separation. An analysis, not a check; it fails on a file
# it cannot read, and on a SPEF without couplings (the -broken case).
SI_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: si-extraction-compare si-extraction-compare-broken

si-extraction-compare: si-extract scripts/coupling_compare.py
	python3 scripts/coupling_compare.py --def $(si_def_base) --flow-spef $(si_spef_base) \
	  --signoff-spef $(SI_BUILD)/base/signoff/parasitics/typ_1p20V_25C.spef --rules $(SI_RULES) \
	  --out $(SI_BUILD)/coupling_compare.txt

si-extraction-compare-broken: scripts/coupling_compare.py
	@mkdir -p $(SI_BUILD)/broken
	awk '/^\*CAP/ {cap = 1} /^\*(RES|END|CONN|D_NET)/ {cap = 0} !(cap && NF == 4 && $$1 ~ /^[0-9]/)' \
	  $(si_spef_base) > $(SI_BUILD)/broken/uncoupled.spef
	python3 scripts/coupling_compare.py --def $(si_def_base) --flow-spef $(SI_BUILD)/broken/uncoupled.spef \
	  --signoff-spef $(SI_BUILD)/base/signoff/parasitics/typ_1p20V_25C.spef --rules $(SI_RULES) \
	  --out $(SI_BUILD)/broken/coupling_compare.txt

# The base at the bound at 130 MHz on the flow's extraction as it is and in
# two variants (scripts/coupling_variant.py): the couplings of pairs that
# sign-off's extraction holds at 0.1 fF or less grounded (far), and each
# pair's coupling cut to sign-off's value (signoff). Setup at the slow corner,
# hold at the fast corner. An analysis, not a check.
.PHONY: si-coupling-variants

si-coupling-variants: si-extract scripts/coupling_variant.py scripts/coupling_compare.py $(SI_SCRIPTS)
	@mkdir -p $(SI_BUILD)/variants
	for variant in flow far signoff; do \
	  spef=$(si_spef_base); \
	  if [ $$variant != flow ]; then \
	    spef=$(SI_BUILD)/variants/$$variant.spef; \
	    python3 scripts/coupling_variant.py $$variant $(si_spef_base) \
	      $(SI_BUILD)/base/signoff/parasitics/typ_1p20V_25C.spef $$spef || exit 1; \
	  fi; \
	  for case in slow:1.12 fast:0.88; do \
	    corner=$${case%%:*}; scale=$${case#*:}; out=$(SI_BUILD)/variants/$${variant}_$${corner}_func_130; \
	    SI_DB=$(si_db_base) SI_SPEF=$$spef SI_CAP_SCALE=$$scale SI_CORNER=$$corner \
	      SI_SDC=constraints/orr_func_130.sdc SI_OUT=$$out \
	      $(SI_LAYOUT) flow/si_timing.tcl > $$out.log 2>&1 || { tail -n 3 $$out.log; exit 1; }; \
	  done; \
	done
	{ echo "# Generated by make si-coupling-variants (flow/si.mk): base, 130 MHz, setup at the slow corner, hold at the fast corner"; \
	  printf '%-8s %-6s %-6s %9s %9s %8s\n' variant corner check nominal bound failing; \
	  for variant in flow far signoff; do \
	    awk -v v=$$variant '$$1 == "all" && $$2 == "setup" && $$3 == "nominal" {n = $$4} \
	      $$1 == "all" && $$2 == "setup" && $$3 == "bound" {printf "%-8s %-6s %-6s %9s %9s %8s\n", v, "slow", "setup", n, $$4, $$6; found = 1} \
	      END {exit !found}' $(SI_BUILD)/variants/$${variant}_slow_func_130.tsv || exit 1; \
	    awk -v v=$$variant '$$1 == "all" && $$2 == "hold" && $$3 == "nominal" {n = $$4} \
	      $$1 == "all" && $$2 == "hold" && $$3 == "bound" {printf "%-8s %-6s %-6s %9s %9s %8s\n", v, "fast", "hold", n, $$4, $$6; found = 1} \
	      END {exit !found}' $(SI_BUILD)/variants/$${variant}_fast_func_130.tsv || exit 1; \
	  done; } > $(SI_BUILD)/variants/summary.txt
	cat $(SI_BUILD)/variants/summary.txt

# ------------------------------------------------------------------------------
# Couplings in the hand-off SPEF
# ------------------------------------------------------------------------------

# The chip top's own crosstalk analysis needs the couplings, so each corner's
# hand-off SPEF of both revisions must hold some; a file without them, or
# missing, fails
count_couplings = awk '/^\*CAP/ {cap = 1; next} /^\*(RES|END|CONN|D_NET)/ {cap = 0} \
  cap && NF == 4 && $$1 ~ /^[0-9]/ {coupled++} cap && NF == 3 && $$1 ~ /^[0-9]/ {grounded++} \
  END {printf "%s: %d couplings, %d grounded\n", FILENAME, coupled, grounded; exit coupled == 0}' $(1)

.PHONY: handoff-couplings handoff-couplings-broken

handoff-couplings:
	for file in $(foreach corner,slow typ fast,$(HANDOFF)/orr_$(corner).spef $(ECO_HANDOFF)/orr_$(corner).spef); do \
	  test -s $$file || { echo "$$file: missing"; exit 1; }; \
	  $(call count_couplings,$$file) || { echo "$$file: no couplings"; exit 1; }; \
	done

# The base's slow file with its couplings removed, which fails
handoff-couplings-broken:
	@mkdir -p $(SI_BUILD)/broken
	awk '/^\*CAP/ {cap = 1} /^\*(RES|END|CONN|D_NET)/ {cap = 0} !(cap && NF == 4 && $$1 ~ /^[0-9]/)' \
	  $(HANDOFF)/orr_slow.spef > $(SI_BUILD)/broken/handoff_uncoupled.spef
	$(call count_couplings,$(SI_BUILD)/broken/handoff_uncoupled.spef)
