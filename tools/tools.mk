# Tool commands and rules

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
TOOL_THREADS ?= 4

# Layout stages run their scripts in the router
PNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit

BUF_DEPTH ?= 4
PLATFORM_DIR ?= build/platform/asap7
PLATFORM_STAMP ?= build/platform/asap7.sha256
SYNTH_SDC ?= sdc/grysbok_rtr_func.sdc

# Read the sources that design.json lists, or every file in rtl/ while it lists none
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_FILES ?= $(or $(DESIGN_FILES),$(sort $(wildcard rtl/*.v)))
RTL_HEADERS ?= $(wildcard rtl/*.vh)

# Slow corner, LVT before SLVT, memories last
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
            $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)
MACRO_LIBS = $(sort $(wildcard $(LIB_DIR)/fakeram*.lib))
LIBRARIES = $(CELL_LIBS) $(MACRO_LIBS)

# The planned depth builds in build/synth, others beside it
DEPTH_SUFFIX = $(if $(filter-out 4,$(BUF_DEPTH)),_depth$(BUF_DEPTH))
SYNTH_NAME = synth$(DEPTH_SUFFIX)
SYNTH_DIR = build/$(SYNTH_NAME)
SYNTH_NETLIST = $(SYNTH_DIR)/grysbok_rtr.v

# eqcheck refuses paths through links, so it runs in the real build folder
LEC_NAME = lec$(DEPTH_SUFFIX)
LEC_DIR = build/$(LEC_NAME)
LEC_BUDGET_S ?= 3600
BUILD_REAL = $(realpath build)

.PHONY: synth lec

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(RTL_HEADERS) $(SYNTH_SDC) $(PLATFORM_STAMP)
	mkdir -p $(SYNTH_DIR)
	set -o pipefail; $(GATESYN) tools/synth.tcl \
	    platform $(PLATFORM_DIR) out $(SYNTH_DIR) buf_depth $(BUF_DEPTH) threads $(TOOL_THREADS) \
	    sdc $(SYNTH_SDC) libraries '$(LIBRARIES)' sources '$(RTL_FILES)' 2>&1 | tee $(SYNTH_DIR)/synth.log

$(LEC_DIR)/reference.v: $(RTL_FILES) $(RTL_HEADERS) $(PLATFORM_STAMP)
	mkdir -p $(LEC_DIR)
	$(GATESYN) ref --top grysbok_rtr -I rtl -G BUF_DEPTH=$(BUF_DEPTH) $(addprefix --lib ,$(LIBRARIES)) \
	    --findings $@.findings -o $@ $(RTL_FILES)

$(LEC_DIR)/job.yaml: tools/lec_job.sh $(LEC_DIR)/reference.v $(SYNTH_NETLIST)
	tools/lec_job.sh $(BUILD_REAL) $(LEC_NAME)/job.yaml $(LEC_NAME)/reference.v $(SYNTH_NAME)/grysbok_rtr.v \
	    $(SYNTH_NAME)/hints $(LEC_BUDGET_S) $(TOOL_THREADS) $(patsubst build/%,%,$(LIBRARIES))

lec: $(LEC_DIR)/job.yaml
	cd $(BUILD_REAL) && $(EQCHECK) --config $(LEC_NAME)/job.yaml

# Placed netlist against the RTL. Scan is held off and the scan outputs, which
# the RTL ties low, are taken off the reference and off a copy of the netlist.
PNR_DIR ?= build/pnr
PLACED_NETLIST = $(PNR_DIR)/5_place.v
LEC_PLACE_NAME = lec_place$(DEPTH_SUFFIX)
LEC_PLACE_DIR = build/$(LEC_PLACE_NAME)
LEC_REMOVED_PORTS = scan_out
# Repairs may take any threshold of flop
LEC_PLACE_LIBRARIES = $(LIBRARIES) $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_*.lib)

.PHONY: lec-place lec-place-fails

$(LEC_PLACE_DIR)/reference.v: $(RTL_FILES) $(RTL_HEADERS) $(PLATFORM_STAMP)
	mkdir -p $(LEC_PLACE_DIR)
	$(GATESYN) ref --top grysbok_rtr -I rtl -G BUF_DEPTH=$(BUF_DEPTH) $(addprefix --lib ,$(LIBRARIES)) \
	    $(addprefix --remove-port ,$(LEC_REMOVED_PORTS)) --findings $@.findings -o $@ $(RTL_FILES)

$(LEC_PLACE_DIR)/netlist.v: $(PLACED_NETLIST) tools/lec_netlist.py
	mkdir -p $(LEC_PLACE_DIR)
	python3 tools/lec_netlist.py $< $@ $(LEC_REMOVED_PORTS)

$(LEC_PLACE_DIR)/job.yaml: tools/lec_job.sh $(LEC_PLACE_DIR)/reference.v $(LEC_PLACE_DIR)/netlist.v
	tools/lec_job.sh $(BUILD_REAL) $(LEC_PLACE_NAME)/job.yaml $(LEC_PLACE_NAME)/reference.v $(LEC_PLACE_NAME)/netlist.v \
	    $(SYNTH_NAME)/hints $(LEC_BUDGET_S) $(TOOL_THREADS) $(patsubst build/%,%,$(LEC_PLACE_LIBRARIES))

lec-place: $(LEC_PLACE_DIR)/job.yaml
	cd $(BUILD_REAL) && $(EQCHECK) --config $(LEC_PLACE_NAME)/job.yaml

# Show the check failing on a copy of the netlist whose loc_out_valid buffer is an inverter
lec-place-fails: $(LEC_PLACE_DIR)/job.yaml
	mkdir -p $(LEC_PLACE_DIR)/broken
	sed -e '/^ BUFx2_ASAP7_75t_L output[0-9]* (/{N;s/^ BUFx2_ASAP7_75t_L \(output[0-9]* (.*\n *\.Y(loc_out_valid));\)/ INVx2_ASAP7_75t_L \1/}' \
	    $(LEC_PLACE_DIR)/netlist.v > $(LEC_PLACE_DIR)/broken/netlist.v
	if cmp -s $(LEC_PLACE_DIR)/netlist.v $(LEC_PLACE_DIR)/broken/netlist.v; then echo "no cell was changed"; exit 1; fi
	sed -e 's#$(LEC_PLACE_NAME)/netlist.v#$(LEC_PLACE_NAME)/broken/netlist.v#' \
	    -e 's#$(LEC_PLACE_NAME)/report.json#$(LEC_PLACE_NAME)/broken/report.json#' \
	    -e 's#$(LEC_PLACE_NAME)/eqcheck.log#$(LEC_PLACE_NAME)/broken/eqcheck.log#' \
	    $(LEC_PLACE_DIR)/job.yaml > $(LEC_PLACE_DIR)/broken/job.yaml
	cd $(BUILD_REAL) && if $(EQCHECK) --config $(LEC_PLACE_NAME)/broken/job.yaml; then \
	    echo "eqcheck passed a broken netlist"; exit 1; else echo "eqcheck exit $$?: the broken netlist fails, as it must"; fi

# Routed netlist against the RTL: the chains as ordered on the clock tree, their
# lock-up latches and every hold cell, with scan held off as above
FINAL_NETLIST = $(PNR_DIR)/9_final.v

.PHONY: lec-final
lec-final: $(FINAL_NETLIST)
	$(MAKE) lec-place PLACED_NETLIST=$(FINAL_NETLIST) LEC_PLACE_NAME=lec_final$(DEPTH_SUFFIX)

# Fail early when a tool that the build names is missing
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) signoff openroad verilator z3 patch; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@echo "tools present"
