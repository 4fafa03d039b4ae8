# Gate-level simulation of the routed netlist

PNR_DIR ?= build/pnr
PLATFORM_DIR ?= build/platform/asap7
PLATFORM_STAMP ?= build/platform/asap7.sha256
GATESIM_DIR ?= build/gatesim
GATESIM_NETLIST ?= $(PNR_DIR)/9_final.v
SCAN_CHAINS ?= $(PNR_DIR)/reports/scan_chains.txt
BROKEN_CHAIN ?= 7
POWER_SPEF ?= $(PNR_DIR)/views/grysbok_rtr_TT.spef
POWER_SDC ?= sdc/grysbok_rtr_func.sdc
IDLE_POWER_LIMIT_PCT ?= 15
CORE_PERIOD_NS ?= 1.176
GATESIM_SEED ?= 1
GATESIM_TIMEOUT ?= 3600
POPPY ?= poppy

# Two simulation and two build threads keep a run within four. Netlists run
# four-state from an unknown start, with the cells' timing checks and path
# delays off. A build of the netlist takes seconds, so none is kept.
GATE_SIM = timeout $(GATESIM_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 \
    --seed $(GATESIM_SEED)
GATE_MODELS = $(GATESIM_DIR)/cells.v tb/models/fakeram_256x64.v
TB_DIR ?= build/bench/tb
TB_STAMP ?= build/bench/tb.sha256
BENCH_TB_FILES = $(patsubst tb/%,$(TB_DIR)/%,$(shell cat tb/grysbok_rtr_tb.f))

.PHONY: scan-shift scan-shift-fails latency-routed latency-rtl idle-power idle-power-fails

# A sum file changes only with the content of its inputs. The layout's files and
# the platform are summed as they stand and are never prerequisites, so that a
# check never starts a layout stage or the platform copy.
define gatesim_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# Write the kit's models under the names of the netlist's L and SL cells
$(GATESIM_DIR)/sums/cells.sum: scripts/cell_models.py FORCE
	$(call gatesim_sum,$(GATESIM_NETLIST) $(PLATFORM_STAMP))

$(GATESIM_DIR)/cells.v: $(GATESIM_DIR)/sums/cells.sum
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@ $(GATESIM_NETLIST)

# Flush a pattern through every scan chain
SCAN_DIR = $(GATESIM_DIR)/scan

# Write the file list of a netlist into its run folder: $(1) netlist, $(2) folder
define scan_files
	mkdir -p $(2)
	printf '%s\n' $(GATE_MODELS) $(1) $(TB_DIR)/scan_shift_tb.sv > $(2)/files.f
endef
SCAN_SIM = $(GATE_SIM) -f $(1)/files.f -f $(SCAN_DIR)/chains.f --top scan_shift_tb +period_ns=$(CORE_PERIOD_NS)

scan-shift: $(GATESIM_DIR)/cells.v $(TB_STAMP)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_flush.py $(SCAN_CHAINS) --plusargs $(SCAN_DIR)/chains.f
	$(call scan_files,$(GATESIM_NETLIST),$(SCAN_DIR)/routed)
	set -o pipefail; $(call SCAN_SIM,$(SCAN_DIR)/routed) 2>&1 | tee $(SCAN_DIR)/routed/shift.log
	test "$$(grep -E '^SCAN (PASS|FAIL)$$' $(SCAN_DIR)/routed/shift.log | tail -n 1)" = "SCAN PASS"

# Show the bench failing on a copy of the netlist with one chain cut in the middle
scan-shift-fails: $(GATESIM_DIR)/cells.v $(TB_STAMP)
	mkdir -p $(SCAN_DIR)/broken
	python3 scripts/scan_flush.py $(SCAN_CHAINS) --plusargs $(SCAN_DIR)/chains.f \
	    --break-chain $(BROKEN_CHAIN) --netlist $(GATESIM_NETLIST) --out $(SCAN_DIR)/broken/9_final.v
	$(call scan_files,$(SCAN_DIR)/broken/9_final.v,$(SCAN_DIR)/broken)
	set -o pipefail; if $(call SCAN_SIM,$(SCAN_DIR)/broken) 2>&1 | tee $(SCAN_DIR)/broken/shift.log; then \
	    echo "the bench passed a broken chain"; exit 1; fi
	grep -qx 'SCAN FAIL' $(SCAN_DIR)/broken/shift.log
	test "$$(grep -E '^chain [0-9]+ FAIL' $(SCAN_DIR)/broken/shift.log | cut -d' ' -f2)" = "$(BROKEN_CHAIN)"
	@echo "the bench failed chain $(BROKEN_CHAIN) alone, as it must"

# Run the latency test on the routed netlist, with scan off, and on the RTL
LATENCY_DIR = $(GATESIM_DIR)/latency
LATENCY_LINES = grep -E '^(FIGURE (link|local)_latency_cycles [0-9]+|BENCH PASS|BENCH FAIL: .*)$$'

# Run the test and keep its figures: $(1) run name, $(2) plusargs
define latency_run
	$(GATE_SIM) -f $(LATENCY_DIR)/$(1).f --top grysbok_rtr_tb +test=latency +period_ns=$(CORE_PERIOD_NS) $(2) \
	    > $(LATENCY_DIR)/$(1).log 2>&1; status=$$?; \
	    $(LATENCY_LINES) $(LATENCY_DIR)/$(1).log > $(GATESIM_DIR)/latency_$(1).txt; \
	    echo "$(1): simulator exit $$status"; cat $(GATESIM_DIR)/latency_$(1).txt; \
	    test $$status -eq 0 && test "$$(grep -c '^FIGURE' $(GATESIM_DIR)/latency_$(1).txt)" -eq 2 && \
	    test "$$(tail -n 1 $(GATESIM_DIR)/latency_$(1).txt)" = "BENCH PASS"
endef

latency-routed: $(GATESIM_DIR)/cells.v $(TB_STAMP)
	mkdir -p $(LATENCY_DIR)
	printf '%s\n' $(GATE_MODELS) $(GATESIM_NETLIST) $(BENCH_TB_FILES) > $(LATENCY_DIR)/routed.f
	$(call latency_run,routed,)

# The RTL ties scan_out low, which the bench checks with +scan_out_low
latency-rtl: $(TB_STAMP)
	mkdir -p $(LATENCY_DIR)
	printf '%s\n' +incdir+rtl tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v $(RTL_FILES) $(BENCH_TB_FILES) \
	    > $(LATENCY_DIR)/rtl.f
	$(call latency_run,rtl,+scan_out_low)

# Compare idle power against full load. A first run gives the verdict and the
# measured window, and a second run, stopped where the window closes, records
# the activity of the block's nets from the window's start.
POWER_DIR = $(GATESIM_DIR)/power
POWER_TESTS = idle workload
POWER_SCOPE = gate_power_tb/bench/dut
POWER_WINDOWS = $(POWER_TESTS:%=$(POWER_DIR)/%.window)
POWER_ACTIVITIES = $(POWER_TESTS:%=$(POWER_DIR)/%.saif)
POWER_REPORTS = $(POWER_TESTS:%=$(POWER_DIR)/%.json)

$(POWER_DIR)/sums/bench.sum: $(GATESIM_DIR)/cells.v tb/models/fakeram_256x64.v $(TB_STAMP) $(BENCH_TB_FILES) \
    $(TB_DIR)/gate_power_tb.sv scripts/power_ratio.py scripts/saif_pins.py FORCE
	$(call gatesim_sum,$(GATESIM_NETLIST))

$(POWER_DIR)/sums/power.sum: scripts/idle_power.tcl $(POWER_SDC) FORCE
	$(call gatesim_sum,$(GATESIM_NETLIST) $(POWER_SPEF) $(PLATFORM_STAMP))

$(POWER_WINDOWS): $(POWER_DIR)/%.window: $(POWER_DIR)/sums/bench.sum
	printf '%s\n' $(GATE_MODELS) $(GATESIM_NETLIST) $(BENCH_TB_FILES) $(TB_DIR)/gate_power_tb.sv > $(POWER_DIR)/$*.f
	$(GATE_SIM) -f $(POWER_DIR)/$*.f --top grysbok_rtr_tb +test=$* +period_ns=$(CORE_PERIOD_NS) \
	    > $(POWER_DIR)/$*.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*.log; exit 1; }
	python3 scripts/power_ratio.py window $(POWER_DIR)/$*.log $* > $@
	@echo "$*: bench passed, window $$(cat $@) ns"

# Count each net's activity in the simulator, then give the counts to the pins that the net joins
$(POWER_ACTIVITIES): $(POWER_DIR)/%.saif: $(POWER_DIR)/%.window
	from_ps=$$(awk '{printf "%d", $$1 * 1000 + 0.5}' $<); stop_ns=$$(awk '{print $$2}' $<); \
	    $(GATE_SIM) -f $(POWER_DIR)/$*.f --top gate_power_tb +test=$* +period_ns=$(CORE_PERIOD_NS) +stop_ns=$$stop_ns \
	    --activity $(POWER_DIR)/$*_nets.saif --activity-scope $(subst /,.,$(POWER_SCOPE)) --activity-from $$from_ps \
	    > $(POWER_DIR)/$*_activity.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*_activity.log; exit 1; }
	python3 scripts/power_ratio.py same-run $(POWER_DIR)/$*.log $(POWER_DIR)/$*_activity.log
	python3 scripts/saif_pins.py --netlist $(GATESIM_NETLIST) --saif $(POWER_DIR)/$*_nets.saif --scope $(POWER_SCOPE) \
	    --window $< --out $@

# Report the power of one activity file: $(1) activity, $(2) report, $(3) log
define power_run
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) POWER_NETLIST=$(GATESIM_NETLIST) POWER_SDC=$(POWER_SDC) \
	    POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(1) POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT=$(2) \
	    timeout $(GATESIM_TIMEOUT) $(PNR_RUN) scripts/idle_power.tcl > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
	grep -E '^Found .* drivers|^(saif|unannotated) |^(Sequential|Combinational|Clock|Macro|Total) ' $(3)
endef

$(POWER_REPORTS): $(POWER_DIR)/%.json: $(POWER_DIR)/%.saif $(POWER_DIR)/sums/power.sum
	$(call power_run,$<,$@,$(POWER_DIR)/$*_power.log)

POWER_RATIO = python3 scripts/power_ratio.py ratio --limit-pct $(IDLE_POWER_LIMIT_PCT) \
    --workload $(POWER_DIR)/workload.json --workload-log $(POWER_DIR)/workload_power.log \
    --workload-window $(POWER_DIR)/workload.window

idle-power: $(POWER_REPORTS)
	$(POWER_RATIO) --idle $(POWER_DIR)/idle.json --idle-log $(POWER_DIR)/idle_power.log \
	    --idle-window $(POWER_DIR)/idle.window --out $(GATESIM_DIR)/idle_power.txt

# Show the check failing when the workload's activity stands in for the idle activity
idle-power-fails: $(POWER_DIR)/workload.json
	mkdir -p $(POWER_DIR)/fails
	$(call power_run,$(POWER_DIR)/workload.saif,$(POWER_DIR)/fails/idle.json,$(POWER_DIR)/fails/idle_power.log)
	$(POWER_RATIO) --idle $(POWER_DIR)/fails/idle.json --idle-log $(POWER_DIR)/fails/idle_power.log \
	    --idle-window $(POWER_DIR)/workload.window --out $(POWER_DIR)/fails/idle_power.txt; status=$$?; \
	    test $$status -eq 1 || { echo "the check gave exit $$status, not a failed ratio"; exit 1; }
	grep -qx 'IDLE POWER FAIL' $(POWER_DIR)/fails/idle_power.txt
	@echo "the check failed on the workload's activity given as idle, as it must"
