# Simulation of the ECO's patched testbench with Verilator
#
#   make eco-bench TEST=regs
#   make eco-bench-all
#   make eco-bench-all ECO_SIM_DESIGN=design.json ECO_SIM_BUILD=build/eco/host_event/sim_released

TEST ?= smoke
SEED ?= 1
PERIOD_NS ?= 1.176
TESTS ?= smoke latency workload idle retry reorder credits core_reset fabric_reset regs link_events routes
VERILATOR ?= verilator

# the RTL of the design file, the patched RTL unless another is given
ECO_SIM_DESIGN ?= $(ECO_SOURCES)/design.json
ECO_SIM_BUILD ?= $(ECO_DIR)/sim
ECO_SIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SIM_DESIGN)'))['files']))")
ECO_SIM_INC = $(shell python3 -c "import json; print(' '.join('-I' + d for d in json.load(open('$(ECO_SIM_DESIGN)'))['inc']))")
ECO_SIM_TB = $(patsubst tb/%,$(ECO_DIR)/tb/%,$(shell cat tb/grysbok_rtr_tb.f))
ECO_SIM_MODELS = $(ECO_DIR)/tb/models/fakeram_256x64.v $(ECO_DIR)/tb/models/ICGx2_ASAP7_75t_L.v
ECO_BENCH_EXE = $(ECO_SIM_BUILD)/verilator/Vgrysbok_rtr_tb
ECO_LAST_LINE = grep -v -e '^- ' -e '^%' $(1) | tail -n 1

.PHONY: eco-bench eco-bench-all eco-bench-build

eco-bench-build: $(ECO_BENCH_EXE)

$(ECO_BENCH_EXE): $(ECO_RTL_STAMP) $(ECO_TB_STAMP) $(ECO_SIM_DESIGN)
	mkdir -p $(ECO_SIM_BUILD)/verilator
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique $(ECO_SIM_INC) --top-module grysbok_rtr_tb \
	  -Mdir $(ECO_SIM_BUILD)/verilator $(ECO_SIM_MODELS) $(ECO_SIM_RTL) $(ECO_SIM_TB)

# one run; passes when the bench's last line, ahead of the simulator's own
# report lines, is BENCH PASS
eco-bench: $(ECO_BENCH_EXE)
	$(ECO_BENCH_EXE) +verilator+rand+reset+2 +verilator+seed+$(SEED) +test=$(TEST) +scan_out_low \
	  +period_ns=$(PERIOD_NS) > $(ECO_SIM_BUILD)/$(TEST).log 2>&1; status=$$?; \
	  $(call ECO_LAST_LINE,$(ECO_SIM_BUILD)/$(TEST).log); \
	  test $$status -eq 0 && test "`$(call ECO_LAST_LINE,$(ECO_SIM_BUILD)/$(TEST).log)`" = "BENCH PASS"

eco-bench-all: $(ECO_BENCH_EXE)
	@failed=""; for t in $(TESTS); do \
	  $(MAKE) --no-print-directory eco-bench TEST=$$t ECO_SIM_DESIGN=$(ECO_SIM_DESIGN) ECO_SIM_BUILD=$(ECO_SIM_BUILD) \
	    > /dev/null 2>&1 || failed="$$failed $$t"; \
	  printf '%-14s %s\n' $$t "`grep -E '^BENCH (PASS|FAIL)' $(ECO_SIM_BUILD)/$$t.log | tail -n 1`"; \
	done; test -z "$$failed" || { echo "failed:$$failed"; exit 1; }
