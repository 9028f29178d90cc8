# ------------------------------------------------------------------------------
# si_windows.mk
# Crosstalk bound refined by switching windows
# ------------------------------------------------------------------------------

# The base's failing endpoints at the bound on the flow's extraction at
# 130 MHz: setup at the slow corner, hold at the fast corner. Each case runs
# a session that judges the couplings, a rewrite of its corner file, and a
# session that times the endpoints on the rewritten file. The fragment uses
# the Makefile's variables, so it is read after it:
# make -f Makefile -f flow/si_windows.mk si-windows
WINDOWS_BUILD   := $(OUTLINE_BUILD)/si_windows
WINDOWS_RUN     ?= B5
WINDOWS_PATHS   ?= 20
WINDOWS_CASES   := slow:1.12:setup fast:0.88:hold
WINDOWS_SDC     := constraints/orr_func_130.sdc
WINDOWS_SCRIPTS := flow/si_windows.tcl flow/settings.tcl scripts/si_windows.py
# Two sessions at a time, each on two threads
WINDOWS_LAYOUT   = $(subst -threads $(LAYOUT_THREADS),-threads 2,$(LAYOUT))

windows_db   = $(BUILD)/finish.odb
windows_spef = $(BUILD)/final/orr.spef

# One session per case: step, then the case as corner:scale:check
windows_sessions = echo $(WINDOWS_CASES) | tr ' ' '\n' | xargs -P 2 -L 1 sh -c '\
  corner=$${0%%:*}; rest=$${0\#*:}; scale=$${rest%%:*}; check=$${rest\#*:}; \
  stem=$(WINDOWS_BUILD)/$${corner}_$$check; \
  SI_STEP=$(1) SI_DB=$(windows_db) SI_SPEF=$(windows_spef) SI_CAP_SCALE=$$scale SI_CORNER=$$corner \
    SI_CHECK=$$check SI_PATHS=$(WINDOWS_PATHS) SI_SDC=$(WINDOWS_SDC) SI_OUT=$$stem SI_WINDOWED=$$stem.windowed.spef \
    $(WINDOWS_LAYOUT) flow/si_windows.tcl > $$stem.$(1).log 2>&1 \
    || { echo "si-windows: $(1) session of $$stem failed"; tail -n 3 $$stem.$(1).log; exit 255; }'

.PHONY: si-windows si-windows-broken si-windows-broken-spef

si-windows: $(WINDOWS_SCRIPTS)
	@mkdir -p $(WINDOWS_BUILD)
	test -s $(windows_db) || { echo "si-windows: no database $(windows_db)"; exit 1; }
	test -s $(windows_spef) || { echo "si-windows: no extraction $(windows_spef)"; exit 1; }
	rm -f $(WINDOWS_BUILD)/*.tsv $(WINDOWS_BUILD)/si_windows.txt
	$(call windows_sessions,pairs)
	for case in $(WINDOWS_CASES); do \
	  corner=$${case%%:*}; check=$${case##*:}; stem=$(WINDOWS_BUILD)/$${corner}_$$check; \
	  python3 scripts/si_windows.py rewrite $$stem.spef $$stem.pairs.tsv $$stem.windowed.spef || exit 1; \
	done
	$(call windows_sessions,timing)
	python3 scripts/si_windows.py table $(WINDOWS_BUILD)/si_windows.txt "$(WINDOWS_RUN)" \
	  $(WINDOWS_BUILD)/slow_setup $(WINDOWS_BUILD)/fast_hold
	cat $(WINDOWS_BUILD)/si_windows.txt

# The setup pair list with one pair naming a net that the design lacks,
# which the rewrite refuses
si-windows-broken: $(WINDOWS_SCRIPTS)
	@mkdir -p $(WINDOWS_BUILD)/broken
	cp $(WINDOWS_BUILD)/slow_setup.pairs.tsv $(WINDOWS_BUILD)/broken/missing_net.pairs.tsv
	printf 'u_corrector.no_such_net\t_08935_\t1.0000\n' >> $(WINDOWS_BUILD)/broken/missing_net.pairs.tsv
	python3 scripts/si_windows.py rewrite $(WINDOWS_BUILD)/slow_setup.spef \
	  $(WINDOWS_BUILD)/broken/missing_net.pairs.tsv $(WINDOWS_BUILD)/broken/missing_net.spef

# The slow corner file with its couplings removed, which the rewrite refuses
si-windows-broken-spef: $(WINDOWS_SCRIPTS)
	@mkdir -p $(WINDOWS_BUILD)/broken
	awk '/^\*CAP/ {cap = 1} /^\*(RES|END|CONN|D_NET)/ {cap = 0} !(cap && NF == 4 && $$1 ~ /^[0-9]/)' \
	  $(WINDOWS_BUILD)/slow_setup.spef > $(WINDOWS_BUILD)/broken/uncoupled.spef
	python3 scripts/si_windows.py rewrite $(WINDOWS_BUILD)/broken/uncoupled.spef \
	  $(WINDOWS_BUILD)/slow_setup.pairs.tsv $(WINDOWS_BUILD)/broken/uncoupled_windowed.spef
