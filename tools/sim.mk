# Simulation of the testbench with Verilator and Poppy
#
#   make bench TEST=smoke
#   make bench-all
#   make poppy TEST=regs

SIM_BUILD ?= build/sim
TEST ?= smoke
PERIOD_NS ?= 1.176
TESTS ?= smoke latency workload idle retry reorder credits core_reset fabric_reset regs link_events routes
VERILATOR ?= verilator
POPPY ?= poppy
SEED ?= 1

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_DIR ?= build/bench/tb
TB_STAMP ?= build/bench/tb.sha256
TB_FILES := $(patsubst tb/%,$(TB_DIR)/%,$(shell cat tb/grysbok_rtr_tb.f))
MODEL_FILES := tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v
BENCH_EXE := $(SIM_BUILD)/verilator/Vgrysbok_rtr_tb

.PHONY: bench bench-all bench-build poppy poppy-all

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(RTL_FILES) $(MODEL_FILES) $(TB_STAMP)
	mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique -Irtl --top-module grysbok_rtr_tb \
	  -Mdir $(SIM_BUILD)/verilator $(MODEL_FILES) $(RTL_FILES) $(TB_FILES)

# one run; passes when the bench's last line, ahead of the simulator's own
# report lines, is BENCH PASS
LAST_LINE = grep -v -e '^- ' -e '^%' $(1) | tail -n 1

bench: $(BENCH_EXE)
	$(BENCH_EXE) +verilator+rand+reset+2 +verilator+seed+$(SEED) +test=$(TEST) +scan_out_low \
	  +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/$(TEST).log 2>&1; status=$$?; \
	  $(call LAST_LINE,$(SIM_BUILD)/$(TEST).log); \
	  test $$status -eq 0 && test "`$(call LAST_LINE,$(SIM_BUILD)/$(TEST).log)`" = "BENCH PASS"

bench-all: $(BENCH_EXE)
	@failed=""; for t in $(TESTS); do \
	  $(MAKE) --no-print-directory bench TEST=$$t > /dev/null 2>&1 || failed="$$failed $$t"; \
	  printf '%-14s %s\n' $$t "`grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/$$t.log | tail -n 1`"; \
	done; test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# four-state run from an unknown start
$(SIM_BUILD)/poppy.f: $(RTL_FILES) $(MODEL_FILES) $(TB_STAMP)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' +incdir+rtl $(MODEL_FILES) $(RTL_FILES) $(TB_FILES) > $@

poppy: $(SIM_BUILD)/poppy.f
	$(POPPY) sim -f $(SIM_BUILD)/poppy.f --top grysbok_rtr_tb --timescale 1ns/1ps --threads 2 \
	  --build-threads 2 --cache $(SIM_BUILD)/poppy --seed $(SEED) +test=$(TEST) +scan_out_low +period_ns=$(PERIOD_NS) \
	  > $(SIM_BUILD)/poppy_$(TEST).log 2>&1; status=$$?; \
	  tail -3 $(SIM_BUILD)/poppy_$(TEST).log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(SIM_BUILD)/poppy_$(TEST).log

poppy-all: $(SIM_BUILD)/poppy.f
	@failed=""; for t in $(TESTS); do \
	  $(MAKE) --no-print-directory poppy TEST=$$t > /dev/null 2>&1 || failed="$$failed $$t"; \
	  printf '%-14s %s\n' $$t "`grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/poppy_$$t.log | tail -n 1`"; \
	done; test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# Idle run with the unit clock gates probed, on the RTL alone. The probe names
# the gates inside the design, which the sign-off bench must not do.
GATES_EXE := $(SIM_BUILD)/gates/Vgate_idle_tb

.PHONY: gates-idle gates-idle-fails

$(GATES_EXE): $(RTL_FILES) $(MODEL_FILES) $(TB_STAMP)
	mkdir -p $(SIM_BUILD)/gates
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique -Irtl --top-module gate_idle_tb \
	  -Mdir $(SIM_BUILD)/gates $(MODEL_FILES) $(RTL_FILES) $(TB_FILES) $(TB_DIR)/gate_idle_tb.sv

gates-idle: $(GATES_EXE)
	$(GATES_EXE) +verilator+rand+reset+2 +verilator+seed+$(SEED) +test=idle +scan_out_low \
	  +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/gates_idle.log 2>&1; status=$$?; \
	  grep '^gates:' $(SIM_BUILD)/gates_idle.log; $(call LAST_LINE,$(SIM_BUILD)/gates_idle.log); \
	  test $$status -eq 0 && test "`$(call LAST_LINE,$(SIM_BUILD)/gates_idle.log)`" = "BENCH PASS"

# Show the check failing with the north link's gate held open
gates-idle-fails: $(GATES_EXE)
	$(GATES_EXE) +verilator+rand+reset+2 +verilator+seed+$(SEED) +test=idle +scan_out_low +stuck_link_n_gate \
	  +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/gates_idle_fails.log 2>&1; \
	  if test "`$(call LAST_LINE,$(SIM_BUILD)/gates_idle_fails.log)`" = "BENCH PASS"; then \
	    echo "the gate check passed with a gate held open"; exit 1; fi
	grep 'u_gate_link_n enable is 1' $(SIM_BUILD)/gates_idle_fails.log
	@echo "the gate check failed with the north link's gate held open, as it must"
