# Equivalence checks of the functional ECO

# Released RTL against the patched RTL. eqcheck reads only a gate netlist as
# the candidate, so each RTL is written as unoptimised generic gates with every
# register kept under its own name, and each gate copy is first proved against
# its RTL. The points of the scope file are then cut into inputs of both copies:
# all but one to show that one differs, all of them to prove the rest equal.
ECO_SCOPE_NAME ?= eco/lec_scope
ECO_SCOPE_DIR = build/$(ECO_SCOPE_NAME)
ECO_SCOPE_RTL ?= $(ECO_DIR)/rtl
ECO_SCOPE_RTL_FILES = $(patsubst rtl/%,$(ECO_SCOPE_RTL)/%,$(RTL_FILES))
ECO_SCOPE_LIST ?= $(ECO_SOURCES)/scope.txt
ECO_SCOPE_BUDGET_S ?= 1800

comma := ,
empty :=
space := $(empty) $(empty)
ECO_SCOPE_LIBRARY_LIST = [$(subst $(space),$(comma)$(space),$(foreach library,$(patsubst build/%,%,$(LIBRARIES)),'$(library)'))]

.PHONY: eco-lec-scope eco-lec-scope-fails eco-lec-final

# Write a reference: $(1) output, $(2) sources
define eco_scope_reference
	mkdir -p $(@D)
	$(GATESYN) ref --top grysbok_rtr -I rtl -G BUF_DEPTH=$(BUF_DEPTH) $(addprefix --lib ,$(LIBRARIES)) \
	    --findings $(1).findings -o $(1) $(2)
endef

# Write generic gates before any optimisation: $(1) output, $(2) sources
define eco_scope_gates
	mkdir -p $(@D)
	$(GATESYN) -e "set_thread_count $(TOOL_THREADS)" \
	    "foreach library {$(LIBRARIES)} {read_liberty \$$library}" \
	    "set_design_rules -same_polarity" "set_register_policy keep" "set_keep_registers" \
	    "read_rtl -top grysbok_rtr -include rtl -parameter BUF_DEPTH=$(BUF_DEPTH) {$(2)}" \
	    "synthesize -dump blast=$(1) -stop_after blast" > $(1).log 2>&1 \
	    || { cat $(1).log; exit 1; }
	test -s $(1)
endef

$(ECO_SCOPE_DIR)/released.v: $(RTL_FILES) $(RTL_HEADERS) $(PLATFORM_STAMP)
	$(call eco_scope_reference,$@,$(RTL_FILES))

$(ECO_SCOPE_DIR)/patched.v: $(ECO_SCOPE_RTL_FILES) $(RTL_HEADERS) $(PLATFORM_STAMP)
	$(call eco_scope_reference,$@,$(ECO_SCOPE_RTL_FILES))

$(ECO_SCOPE_DIR)/released.gates.v: $(RTL_FILES) $(RTL_HEADERS) $(PLATFORM_STAMP)
	$(call eco_scope_gates,$@,$(RTL_FILES))

$(ECO_SCOPE_DIR)/patched.gates.v: $(ECO_SCOPE_RTL_FILES) $(RTL_HEADERS) $(PLATFORM_STAMP)
	$(call eco_scope_gates,$@,$(ECO_SCOPE_RTL_FILES))

# Pair registers by name, with the folder, designs and cell form left to fill in
$(ECO_SCOPE_DIR)/job.template: tools/eco_lec.mk
	mkdir -p $(@D)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['@GOLDEN@', '$(ECO_SCOPE_NAME)/released.v.boxes']" \
	    "  - ['@CANDIDATE@', '$(ECO_SCOPE_NAME)/released.v.boxes']" \
	    "verilog_design1_top: 'grysbok_rtr'" \
	    "verilog_design2_top: 'grysbok_rtr'" \
	    "liberty_files: $(ECO_SCOPE_LIBRARY_LIST)" \
	    "registers: paired" \
	    "golden_x: free" \
	    "coarse_cells: @COARSE@" \
	    "fine_cells: both" \
	    "clock: ['core_clk', 'hclk']" \
	    "control_rule: off" \
	    "budget_wall_s: $(ECO_SCOPE_BUDGET_S)" \
	    "threads: $(TOOL_THREADS)" \
	    "report_json: '@FOLDER@/report.json'" \
	    "log_file: '@FOLDER@/eqcheck.log'" > $@

# Fill in the template and run it, in one line of shell: $(1) folder, $(2) golden, $(3) candidate, $(4) coarse_cells
eco_scope_run = mkdir -p build/$(1) \
    && sed -e "s\#@FOLDER@\#$(1)\#g" -e "s\#@GOLDEN@\#$(2)\#" -e "s\#@CANDIDATE@\#$(3)\#" -e "s\#@COARSE@\#$(4)\#" \
        $(ECO_SCOPE_DIR)/job.template > build/$(1)/job.yaml \
    && rm -f build/$(1)/report.json \
    && (cd $(BUILD_REAL) && $(EQCHECK) --config $(1)/job.yaml > $(1)/eqcheck.out 2>&1; status=$$?; \
        echo "eco-lec-scope: $(1): $$(tail -n 1 $(1)/eqcheck.out | sed 's/.*Verdict: //' | cut -c1-90)"; exit $$status)

ECO_SCOPE_GATES = $(ECO_SCOPE_DIR)/released.gates.v $(ECO_SCOPE_DIR)/patched.gates.v

eco-lec-scope: tools/eco_scope.py $(ECO_SCOPE_LIST) $(ECO_SCOPE_DIR)/job.template \
               $(ECO_SCOPE_DIR)/released.v $(ECO_SCOPE_DIR)/patched.v $(ECO_SCOPE_GATES)
	@echo "eco-lec-scope: $(ECO_SCOPE_RTL) against rtl, points of $(ECO_SCOPE_LIST)"

# Prove each gate copy equal to its RTL
	@for design in released patched; do \
	    folder=$(ECO_SCOPE_NAME)/gates_$$design; \
	    $(call eco_scope_run,$$folder,$(ECO_SCOPE_NAME)/$$design.v,$(ECO_SCOPE_NAME)/$$design.gates.v,true) \
	        || { echo "eco-lec-scope: the gates of the $$design RTL are not proved equal to it"; exit 1; }; \
	done

# Sort the listed points by design
	python3 tools/eco_scope.py sides $(ECO_SCOPE_LIST) $(ECO_SCOPE_GATES) $(ECO_SCOPE_DIR)/sides.txt

# Run the whole designs, every listed point cut, and each point of both designs alone
	@for run in whole rest $$(awk '$$2 == "both" {print $$1}' $(ECO_SCOPE_DIR)/sides.txt); do \
	    case $$run in whole|rest) folder=$(ECO_SCOPE_NAME)/$$run ;; *) folder=$(ECO_SCOPE_NAME)/point_$$run ;; esac; \
	    python3 tools/eco_scope.py cut $(ECO_SCOPE_LIST) $(ECO_SCOPE_GATES) build/$$folder $$run > /dev/null || exit 1; \
	    $(call eco_scope_run,$$folder,$$folder/released.v,$$folder/patched.v,false); \
	    rm -f build/$$folder/released.v build/$$folder/patched.v; \
	done

# Compare what the checker names with the list
	python3 tools/eco_scope.py check $(ECO_SCOPE_LIST) $(ECO_SCOPE_DIR)

# Show the scope failing on a patch with one more change: ID bit 2 set as well
ECO_SLIP_NAME = eco/lec_scope_fails
ECO_SLIP_DIR = build/$(ECO_SLIP_NAME)

eco-lec-scope-fails: $(ECO_RTL_STAMP)
	rm -rf $(ECO_SLIP_DIR)
	mkdir -p $(ECO_SLIP_DIR)
	cp -r $(ECO_DIR)/rtl $(ECO_SLIP_DIR)/rtl
	sed -i "s/BLOCK_ID      = 32'h4752_0102;/BLOCK_ID      = 32'h4752_0106;/" $(ECO_SLIP_DIR)/rtl/regs_ahb.v
	if cmp -s $(ECO_DIR)/rtl/regs_ahb.v $(ECO_SLIP_DIR)/rtl/regs_ahb.v; then echo "no line was changed"; exit 1; fi
	if $(MAKE) --no-print-directory eco-lec-scope ECO_SCOPE_NAME=$(ECO_SLIP_NAME) ECO_SCOPE_RTL=$(ECO_SLIP_DIR)/rtl \
	    > $(ECO_SLIP_DIR)/scope.log 2>&1; then \
	    cat $(ECO_SLIP_DIR)/scope.log; echo "eco-lec-scope passed a patch with a change outside the scope"; exit 1; fi
	grep -E 'eco_scope: (FAIL|PASS)|eco-lec-scope:' $(ECO_SLIP_DIR)/scope.log
	grep -qF 'eco_scope: FAIL u_regs.u_ahb.ahb_hrdata[2] differs but is not listed' $(ECO_SLIP_DIR)/scope.log \
	    || { echo "eco-lec-scope failed without naming u_regs.u_ahb.ahb_hrdata[2]"; exit 1; }
	@echo "eco-lec-scope-fails: the extra change fails the scope and is named, as it must"

# Routed ECO netlist against the patched RTL, as lec-final with scan held off.
# The inner call names the netlist by its absolute path, which no rule makes,
# and keeps the release's synthesis netlist as the layout's netlist, so that
# it can't rebuild a layout but still sees a newer netlist.
# The hints only guide the search, so those of any synthesis of the design serve.
ECO_FINAL_NETLIST ?= $(ECO_DIR)/pnr/9_final.v
ECO_LEC_RTL_FILES ?= $(ECO_RTL_FILES)
ECO_LEC_SYNTH_NAME ?= $(patsubst build/%,%,$(ECO_SYNTH_DIR))
ECO_LEC_FINAL_NAME ?= eco/lec_final

eco-lec-final: $(ECO_RTL_STAMP) $(ECO_FINAL_NETLIST) | build/$(ECO_LEC_SYNTH_NAME)/grysbok_rtr.v
	$(MAKE) lec-place PLACED_NETLIST=$(abspath $(ECO_FINAL_NETLIST)) LEC_PLACE_NAME=$(ECO_LEC_FINAL_NAME) \
	    RTL_FILES='$(ECO_LEC_RTL_FILES)' SYNTH_NAME=$(ECO_LEC_SYNTH_NAME) PNR_NETLIST=$(PNR_NETLIST)
