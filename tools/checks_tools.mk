# Project checks in Poppy and laypnr

POPPY ?= poppy
TB_DIR ?= build/bench/tb
TB_STAMP ?= build/bench/tb.sha256
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 2

.PHONY: four-state four-state-fails macro-report macro-report-fails

# Four-state run of the RTL from an unknown start
FOUR_STATE_MODELS = $(sort $(wildcard tb/models/*.v))
FOUR_STATE_RUN = $(POPPY) sim -f $(CHECKS_DIR)/four_state.f --top four_state_tb --timescale 1ns/1ps \
    --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --cache $(CHECKS_DIR)/poppy --seed 1

$(CHECKS_DIR)/four_state.f: design.json $(RTL_FILES) $(RTL_HEADERS) $(FOUR_STATE_MODELS) $(TB_STAMP)
	@test -n "$(DESIGN_FILES)" || { echo "four-state: design.json lists no sources"; exit 1; }
	mkdir -p $(@D)
	printf '%s\n' +incdir+rtl $(FOUR_STATE_MODELS) $(RTL_FILES) $(TB_DIR)/four_state_tb.sv > $@

four-state: $(CHECKS_DIR)/four_state.f
	@echo "four-state: $(words $(RTL_FILES)) sources from design.json, models $(FOUR_STATE_MODELS)"
	@$(FOUR_STATE_RUN) 2>&1 | tee $(CHECKS_DIR)/four_state.log; status=$${PIPESTATUS[0]}; \
	    echo "four-state: simulator exit $$status, log $(CHECKS_DIR)/four_state.log"; \
	    if test $$status -eq 0 && test "`grep '^FOUR-STATE' $(CHECKS_DIR)/four_state.log | tail -n 1`" = "FOUR-STATE PASS"; then \
	        echo "FOUR-STATE PASS"; else echo "FOUR-STATE FAIL"; exit 1; fi

# Show the check failing when core_rst_n is never asserted. The block's own
# assertions fire on every cycle of that run, so only the bench's lines are shown.
four-state-fails: $(CHECKS_DIR)/four_state.f
	@$(FOUR_STATE_RUN) +no_core_reset 2>&1 | tee $(CHECKS_DIR)/four_state_fails.log \
	    | grep --line-buffered -E '^(four-state|FOUR-STATE)'; status=$${PIPESTATUS[0]}; \
	    echo "four-state: simulator exit $$status, `grep -c '^ERROR' $(CHECKS_DIR)/four_state_fails.log` error lines, log $(CHECKS_DIR)/four_state_fails.log"; \
	    if test $$status -ne 0 && grep -q '^FOUR-STATE FAIL' $(CHECKS_DIR)/four_state_fails.log \
	        && grep -q '^four-state: unknown ' $(CHECKS_DIR)/four_state_fails.log; then \
	        echo "the check failed without a core reset, as it must"; \
	    else echo "the check did not fail without a core reset"; exit 1; fi

# Macros of the routed layout, read in the router. The router uses the check's
# own thread count, not the layout stages' one.
MACRO_REPORT_RUN = $(PNR_ENV) CHECK_THREADS=$(CHECKS_THREADS) $(PNR_RUN) flow/macro_report.tcl
MACRO_REPORT_SHOW = grep --line-buffered -E '^(macro-report|MACRO REPORT)|ERROR'
WITHDRAWN_DIR = $(CHECKS_DIR)/withdrawn

macro-report macro-report-fails: TOOL_THREADS = $(CHECKS_THREADS)

macro-report:
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	@MACRO_REPORT_FILE=$(CHECKS_DIR)/macro_report.txt $(MACRO_REPORT_RUN) 2>&1 \
	    | tee $(CHECKS_DIR)/macro_report.log | $(MACRO_REPORT_SHOW); status=$${PIPESTATUS[0]}; \
	    echo "macro-report: router exit $$status, log $(CHECKS_DIR)/macro_report.log"; \
	    if test $$status -eq 0 && test "`grep '^MACRO REPORT' $(CHECKS_DIR)/macro_report.log | tail -n 1`" = "MACRO REPORT PASS"; then \
	        echo "MACRO REPORT PASS"; else echo "MACRO REPORT FAIL"; exit 1; fi

# Show the check failing on a copy of the layout in which one macro is the
# withdrawn shape. Its LEF is made here from the fakeram_256x64 view, for this
# test only, because the platform copy has none.
macro-report-fails:
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@test -f $(PNR_DIR)/9_final.def || { echo "$(PNR_DIR)/9_final.def not found"; exit 1; }
	mkdir -p $(WITHDRAWN_DIR)
	sed -e 's/\<fakeram_256x64\>/fakeram_256x128/g' $(PLATFORM_DIR)/lef/fakeram_256x64.lef > $(WITHDRAWN_DIR)/fakeram_256x128.lef
	awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
	    inside && !done && sub(/ fakeram_256x64 /, " fakeram_256x128 ") {done = 1} {print}' \
	    $(PNR_DIR)/9_final.def > $(WITHDRAWN_DIR)/9_final.def
	@test "`grep -c ' fakeram_256x128 ' $(WITHDRAWN_DIR)/9_final.def`" = 1 || { echo "no single macro was changed"; exit 1; }
	@echo "changed: `grep ' fakeram_256x128 ' $(WITHDRAWN_DIR)/9_final.def`"
	@MACRO_REPORT_FILE=$(WITHDRAWN_DIR)/macro_report.txt MACRO_REPORT_DEF=$(WITHDRAWN_DIR)/9_final.def \
	    MACRO_REPORT_LEFS=$(WITHDRAWN_DIR)/fakeram_256x128.lef $(MACRO_REPORT_RUN) 2>&1 \
	    | tee $(WITHDRAWN_DIR)/macro_report.log | $(MACRO_REPORT_SHOW); status=$${PIPESTATUS[0]}; \
	    echo "macro-report: router exit $$status, log $(WITHDRAWN_DIR)/macro_report.log"; \
	    if test $$status -ne 0 && grep -q '^MACRO REPORT FAIL' $(WITHDRAWN_DIR)/macro_report.log \
	        && grep -q 'FAIL .* uses the withdrawn fakeram_256x128' $(WITHDRAWN_DIR)/macro_report.log; then \
	        echo "the report failed on the withdrawn shape, as it must"; \
	    else echo "the report did not fail on the withdrawn shape"; exit 1; fi
