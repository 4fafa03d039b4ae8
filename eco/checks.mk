# Own checks of the ECO layout

ECO_PNR_DIR ?= $(ECO_DIR)/pnr
ECO_LAYOUT_DIR ?= $(ECO_PNR_DIR)
ECO_OUT ?= $(ECO_DIR)
ECO_CHECKS_DIR = $(ECO_OUT)/checks
ECO_GATESIM_DIR = $(ECO_OUT)/gatesim
ECO_VIEWS_DIR = $(ECO_OUT)/views
ECO_SIM_DIR = $(ECO_OUT)/sim
ECO_HANDOFF_DIR = $(ECO_OUT)/handoff
ECO_SIGNOFF_OUT ?= build/signoff/grysbok_rtr_$(ECO_NAME)
ECO_SIGNOFF_SUMMARY = $(ECO_OUT)/signoff_summary.txt
ECO_RELEASE = Release 1.2, the host discard event ECO on the Release 1.1 layout
ECO_TB_DIR = $(ECO_DIR)/tb

# The patched bench, in the order of its own file list
ECO_BENCH_TB_FILES = $(patsubst tb/%,$(ECO_TB_DIR)/%,$(shell cat $(ECO_TB_DIR)/grysbok_rtr_tb.f 2>/dev/null))

# Name the layout's files by their absolute paths. No rule makes those names,
# so a check never starts a layout stage and stops when a file is missing.
ECO_LAYOUT = $(abspath $(ECO_LAYOUT_DIR))

ECO_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(ECO_SYNTH_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) \
    PNR_DIR=$(ECO_LAYOUT_DIR) REPLAY_ARRANGEMENT=$(REPLAY_ARRANGEMENT) NETLIST_STAGE=$(basename $(@F))

ECO_OWN_CHECKS = eco-scan-chains eco-check-scan eco-lec-final eco-bump-sources-check eco-macro-report eco-slvt-share \
    eco-views eco-views-check eco-four-state eco-gates-idle eco-scan-shift eco-latency-rtl eco-latency-routed eco-idle-power
ECO_OWN_CHECKS_FAILING = eco-scan-chains-fails eco-check-scan-fails eco-four-state-fails eco-gates-idle-fails \
    eco-handoff-release-fails

# The equivalence check eco-lec-final has its own rules, so it is not declared here
.PHONY: eco-own-checks eco-own-checks-fail $(filter-out eco-lec-final,$(ECO_OWN_CHECKS)) $(ECO_OWN_CHECKS_FAILING) \
    eco-handoff eco-handoff-check

# Run every check even when an earlier one fails, and write each verdict
eco-own-checks:
	@mkdir -p $(ECO_OUT); : > $(ECO_SIGNOFF_SUMMARY); failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	    echo "== $$check"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$check; then verdict=PASS; else verdict=FAIL; failed="$$failed $$check"; fi; \
	    echo "== $$check $$verdict after $$(( SECONDS - start )) s"; \
	    printf '%-24s %s\n' $$check $$verdict >> $(ECO_SIGNOFF_SUMMARY); \
	done; \
	cat $(ECO_SIGNOFF_SUMMARY); test -z "$$failed" || { echo "ECO own checks failed:$$failed"; exit 1; }

# Show each check that the ECO adds or rewrites failing on its bad input
eco-own-checks-fail:
	@failed=""; for check in $(ECO_OWN_CHECKS_FAILING); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; test -z "$$failed" || { echo "these checks did not fail on their bad input:$$failed"; exit 1; }

# Scan chains against the Release 1.1 layout. The ECO keeps every chain and
# its order, and adds event_host_error and event_levels[4] on core_clk, each
# to a different one of the shorter chains, and the synchronizer's stage1[4]
# and stage2[4] and reg_irq_enable[4] on hclk.
ECO_CHAIN_COMPARE = python3 scripts/eco_chains.py
ECO_START_CHAINS = $(PNR_DIR)/reports/scan_chains.txt
ECO_SCAN_CHAINS = $(ECO_LAYOUT_DIR)/reports/scan_chains.txt
ECO_ADDED_FLOPS = core_clk=2 hclk=3
ECO_CHAINS_CHECK = $(ECO_CHAIN_COMPARE) check $(ECO_START_CHAINS) $(1) $(addprefix --added ,$(ECO_ADDED_FLOPS))

eco-scan-chains:
	$(call ECO_CHAINS_CHECK,$(ECO_SCAN_CHAINS))

# Show the check passing made-up flops placed as planned and failing when both
# core_clk flops join the same chain
ECO_PLANTED_DIR = $(ECO_CHECKS_DIR)/planted
ECO_PLANTED = $(foreach pair,$(ECO_ADDED_FLOPS),$(foreach count,$(shell seq $(lastword $(subst =, ,$(pair)))),\
    --into $(firstword $(subst =, ,$(pair)))))
ECO_DOUBLED = FAIL chain [0-9]+ on core_clk gains 2 new flops, more than one

eco-scan-chains-fails:
	mkdir -p $(ECO_PLANTED_DIR)
	$(ECO_CHAIN_COMPARE) plant $(ECO_START_CHAINS) $(ECO_PLANTED_DIR)/good.txt $(ECO_PLANTED)
	$(call ECO_CHAINS_CHECK,$(ECO_PLANTED_DIR)/good.txt) > $(ECO_PLANTED_DIR)/good.log \
	    || { cat $(ECO_PLANTED_DIR)/good.log; echo "the check failed flops placed as planned"; exit 1; }
	$(ECO_CHAIN_COMPARE) plant $(ECO_START_CHAINS) $(ECO_PLANTED_DIR)/bad.txt $(ECO_PLANTED) --reuse
	@if $(call ECO_CHAINS_CHECK,$(ECO_PLANTED_DIR)/bad.txt) > $(ECO_PLANTED_DIR)/bad.log; then \
	    cat $(ECO_PLANTED_DIR)/bad.log; echo "the check passed two new flops on one chain"; exit 1; fi
	grep '^FAIL' $(ECO_PLANTED_DIR)/bad.log
	@test "$$(grep -c '^FAIL' $(ECO_PLANTED_DIR)/bad.log)" = 1 && grep -qxE '$(ECO_DOUBLED)' $(ECO_PLANTED_DIR)/bad.log \
	    || { echo "the check failed for another reason than the doubled chain"; exit 1; }
	@echo "the check failed with both core_clk flops on one chain, as it must"

# Scan rules on the routed ECO layout
ECO_CHECK_SCAN = $(ECO_CHECK_ENV) QT_QPA_PLATFORM=offscreen CHECK_STAGE=scan CHECK_DEF=$(1) \
    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

eco-check-scan: $(ECO_LAYOUT)/9_final.def
	@mkdir -p $(ECO_CHECKS_DIR)
	set -o pipefail; $(call ECO_CHECK_SCAN,$(ECO_LAYOUT_DIR)/9_final.def) 2>&1 | tee $(ECO_CHECKS_DIR)/check_scan.log

# Show the scan rules failing on a copy where one flop of chain 3 has lost its scan input
eco-check-scan-fails: $(ECO_LAYOUT)/9_final.def
	@mkdir -p $(ECO_CHECKS_DIR)
	python3 scripts/break_scan_def.py $(ECO_LAYOUT_DIR)/9_final.def $(ECO_SCAN_CHAINS) $(ECO_CHECKS_DIR)/broken_scan.def
	if $(call ECO_CHECK_SCAN,$(ECO_CHECKS_DIR)/broken_scan.def) > $(ECO_CHECKS_DIR)/check_scan_fails.log 2>&1; then \
	    echo "the check passed a broken chain"; exit 1; fi
	grep -E '^FAIL' $(ECO_CHECKS_DIR)/check_scan_fails.log
	grep -q 'more than one flop apart' $(ECO_CHECKS_DIR)/check_scan_fails.log
	grep -q 'lie in no chain' $(ECO_CHECKS_DIR)/check_scan_fails.log
	@echo "the scan rules failed on the broken chain, as they must"

# Feed points of the ECO configuration against the routed grid
ECO_BUMP_SOURCES = $(ECO_CHECKS_DIR)/bump_sources.toml

$(ECO_BUMP_SOURCES): scripts/bump_sources.py $(ECO_LAYOUT)/9_final.def
	@mkdir -p $(@D)
	python3 scripts/bump_sources.py $(ECO_LAYOUT_DIR)/9_final.def M9 $(BUMP_PITCH) $(BUMP_PAD) $@

eco-bump-sources-check: $(ECO_BUMP_SOURCES)
	@grep '^sources\.' $(ECO_SIGNOFF_CONFIG) | diff - $(ECO_BUMP_SOURCES) > /dev/null \
	    || { echo "the feed points in $(ECO_SIGNOFF_CONFIG) differ from $(ECO_BUMP_SOURCES)"; exit 1; }
	@echo "feed points match the routed grid"

# Macros and SLVT share, by the release's rules
eco-macro-report:
	$(MAKE) --no-print-directory macro-report PNR_DIR=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-slvt-share:
	$(MAKE) --no-print-directory slvt-share SLVT_DEF=$(ECO_LAYOUT_DIR)/9_final.def

# Hand-off views of the ECO layout, one session at a time
ECO_VIEW_MODEL_SDC = $(ECO_VIEWS_DIR)/work/grysbok_rtr_model.sdc

define eco_view
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@mkdir -p $(ECO_VIEWS_DIR)/logs
	set -o pipefail; $(ECO_CHECK_ENV) VIEWS_DIR=$(ECO_VIEWS_DIR) $(3) $(PNR_RUN) $(1) 2>&1 | tee $(ECO_VIEWS_DIR)/logs/$(2).log
endef

eco-views: $(addprefix $(ECO_VIEWS_DIR)/,$(VIEW_NAMES))

.NOTPARALLEL: eco-views

$(ECO_VIEWS_DIR)/grysbok_rtr.gds: $(ECO_LAYOUT)/9_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(ECO_VIEWS_DIR)/,$(VIEW_ABSTRACT)) &: $(ECO_LAYOUT)/9_final.odb flow/views.tcl $(PNR_BACKEND)
	$(call eco_view,flow/views.tcl,views_abstract)

$(ECO_VIEW_MODEL_SDC): $(PNR_SDC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "set_driving_cell is left in $@"; exit 1; fi

$(ECO_VIEWS_DIR)/grysbok_rtr_%.lib $(ECO_VIEWS_DIR)/grysbok_rtr_%.spef: $(ECO_LAYOUT)/9_final.odb $(ECO_VIEW_MODEL_SDC) \
    flow/views_lib.tcl $(PNR_BACKEND)
	$(call eco_view,flow/views_lib.tcl,views_$*,VIEW_CORNER=$* MODEL_SDC=$(ECO_VIEW_MODEL_SDC))

eco-views-check:
	@$(call check_views,$(ECO_VIEWS_DIR))

# Four-state run of the patched RTL with the patched bench, which expects the new ID
ECO_FOUR_STATE_FILES = $(ECO_CHECKS_DIR)/four_state.f
ECO_FOUR_STATE_LOG = $(ECO_CHECKS_DIR)/four_state.log
ECO_FOUR_STATE_FAILS_LOG = $(ECO_CHECKS_DIR)/four_state_fails.log

eco-four-state eco-four-state-fails: CHECKS_DIR = $(ECO_CHECKS_DIR)

$(ECO_FOUR_STATE_FILES): $(ECO_RTL_STAMP) $(ECO_TB_STAMP) $(FOUR_STATE_MODELS)
	mkdir -p $(@D)
	printf '%s\n' +incdir+$(ECO_DIR)/rtl $(FOUR_STATE_MODELS) $(ECO_RTL_FILES) $(ECO_TB_DIR)/four_state_tb.sv > $@

eco-four-state: $(ECO_FOUR_STATE_FILES)
	@test -n "$(FOUR_STATE_RUN)" || { echo "FOUR_STATE_RUN is not set"; exit 1; }
	@$(FOUR_STATE_RUN) 2>&1 | tee $(ECO_FOUR_STATE_LOG); status=$${PIPESTATUS[0]}; \
	    echo "four-state: simulator exit $$status, log $(ECO_FOUR_STATE_LOG)"; \
	    if test $$status -eq 0 && test "`grep '^FOUR-STATE' $(ECO_FOUR_STATE_LOG) | tail -n 1`" = "FOUR-STATE PASS"; then \
	        echo "FOUR-STATE PASS"; else echo "FOUR-STATE FAIL"; exit 1; fi

# Show the check failing when core_rst_n is never asserted
eco-four-state-fails: $(ECO_FOUR_STATE_FILES)
	@test -n "$(FOUR_STATE_RUN)" || { echo "FOUR_STATE_RUN is not set"; exit 1; }
	@$(FOUR_STATE_RUN) +no_core_reset 2>&1 | tee $(ECO_FOUR_STATE_FAILS_LOG) \
	    | grep --line-buffered -E '^(four-state|FOUR-STATE)'; status=$${PIPESTATUS[0]}; \
	    echo "four-state: simulator exit $$status, log $(ECO_FOUR_STATE_FAILS_LOG)"; \
	    if test $$status -ne 0 && grep -q '^FOUR-STATE FAIL' $(ECO_FOUR_STATE_FAILS_LOG) \
	        && grep -q '^four-state: unknown ' $(ECO_FOUR_STATE_FAILS_LOG); then \
	        echo "the check failed without a core reset, as it must"; \
	    else echo "the check did not fail without a core reset"; exit 1; fi

# Idle run of the patched RTL and bench with the unit clock gates probed
ECO_GATES_EXE = $(ECO_SIM_DIR)/gates/Vgate_idle_tb
ECO_GATES_RUN = $(ECO_GATES_EXE) +verilator+rand+reset+2 +verilator+seed+$(SEED) +test=idle +scan_out_low \
    +period_ns=$(PERIOD_NS)

$(ECO_GATES_EXE): $(ECO_RTL_STAMP) $(ECO_TB_STAMP) $(MODEL_FILES)
	mkdir -p $(ECO_SIM_DIR)/gates
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique -I$(ECO_DIR)/rtl --top-module gate_idle_tb \
	  -Mdir $(ECO_SIM_DIR)/gates $(MODEL_FILES) $(ECO_RTL_FILES) $(ECO_BENCH_TB_FILES) $(ECO_TB_DIR)/gate_idle_tb.sv

eco-gates-idle: $(ECO_GATES_EXE)
	$(ECO_GATES_RUN) > $(ECO_SIM_DIR)/gates_idle.log 2>&1; status=$$?; \
	  grep '^gates:' $(ECO_SIM_DIR)/gates_idle.log; $(call LAST_LINE,$(ECO_SIM_DIR)/gates_idle.log); \
	  test $$status -eq 0 && test "`$(call LAST_LINE,$(ECO_SIM_DIR)/gates_idle.log)`" = "BENCH PASS"

# Show the check failing with the north link's gate held open
eco-gates-idle-fails: $(ECO_GATES_EXE)
	$(ECO_GATES_RUN) +stuck_link_n_gate > $(ECO_SIM_DIR)/gates_idle_fails.log 2>&1; \
	  if test "`$(call LAST_LINE,$(ECO_SIM_DIR)/gates_idle_fails.log)`" = "BENCH PASS"; then \
	    echo "the gate check passed with a gate held open"; exit 1; fi
	grep 'u_gate_link_n enable is 1' $(ECO_SIM_DIR)/gates_idle_fails.log
	@echo "the gate check failed with the north link's gate held open, as it must"

# Scan flush, latency and idle power by the release's rules. The shift bench and
# the activity wrapper take nothing from the design but its ports, so the
# released files serve. The other bench files are the patched copies.
ECO_GATESIM_VARS = GATESIM_DIR=$(ECO_GATESIM_DIR) GATESIM_NETLIST=$(ECO_LAYOUT_DIR)/9_final.v \
    SCAN_CHAINS=$(ECO_SCAN_CHAINS) POWER_SPEF=$(ECO_VIEWS_DIR)/grysbok_rtr_TT.spef BENCH_TB_FILES='$(ECO_BENCH_TB_FILES)'

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO_GATESIM_VARS)

eco-latency-rtl: eco-sources
	$(MAKE) --no-print-directory latency-rtl $(ECO_GATESIM_VARS) RTL_FILES='$(ECO_RTL_FILES)'

eco-latency-routed: eco-sources
	$(MAKE) --no-print-directory latency-routed $(ECO_GATESIM_VARS)

eco-idle-power: eco-sources
	$(MAKE) --no-print-directory idle-power $(ECO_GATESIM_VARS)

# Hand-off package of the ECO layout, by the release's rules
ECO_HANDOFF_VARS = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_RELEASE='$(ECO_RELEASE)' HANDOFF_TARGET_PREFIX=eco- \
    PNR_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) GATESIM_DIR=$(ECO_GATESIM_DIR) \
    CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF_VARS)

# Show the check failing on the ECO package labelled as the release it starts from
eco-handoff-release-fails:
	$(MAKE) --no-print-directory handoff-release-fails $(ECO_HANDOFF_VARS) HANDOFF_OTHER_RELEASE='$(HANDOFF_RELEASE)'

# Structure of the registers' cones in the ECO layout against three
# syntheses: Release 1.1's, the patched copy's and the probe's (the patched
# copy with the released link unit). It explains the undecided points of
# sign-off's equivalence check, whose list it reads, and judges nothing.
ECO_CONES_DIR = $(ECO_CHECKS_DIR)/cones
ECO_EQUIV_POINTS ?= $(ECO_SIGNOFF_OUT)/equiv/points.txt

.PHONY: eco-cones

eco-cones: $(ECO_SYNTH_NETLIST) $(ECO_PROBE_NETLIST)
	@test -f $(ECO_EQUIV_POINTS) || { echo "no list of undecided points: $(ECO_EQUIV_POINTS)"; exit 1; }
	@test -f $(ECO_LAYOUT)/9_final.v || { echo "no ECO layout netlist: $(ECO_LAYOUT)/9_final.v"; exit 1; }
	mkdir -p $(ECO_CONES_DIR)
	set -o pipefail; python3 scripts/cone_compare.py $(ECO_LAYOUT)/9_final.v $(SYNTH_NETLIST) --points $(ECO_EQUIV_POINTS) \
	    | tee $(ECO_CONES_DIR)/release_synthesis.txt
	set -o pipefail; python3 scripts/cone_compare.py $(ECO_LAYOUT)/9_final.v $(ECO_SYNTH_NETLIST) --points $(ECO_EQUIV_POINTS) \
	    | tee $(ECO_CONES_DIR)/patched_synthesis.txt
	set -o pipefail; python3 scripts/cone_compare.py $(ECO_LAYOUT)/9_final.v $(ECO_PROBE_NETLIST) --points $(ECO_EQUIV_POINTS) \
	    | tee $(ECO_CONES_DIR)/probe_synthesis.txt
