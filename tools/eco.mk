# Tool rules of the functional ECO

# Synthesize the whole patched copy with the release's script and settings.
# The header of the flit fields is not patched, so the script's include
# folder stays rtl.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/grysbok_rtr.v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): tools/synth.tcl $(ECO_RTL_STAMP) $(RTL_HEADERS) $(SYNTH_SDC) $(PLATFORM_STAMP)
	mkdir -p $(ECO_SYNTH_DIR)
	set -o pipefail; $(GATESYN) tools/synth.tcl \
	    platform $(PLATFORM_DIR) out $(ECO_SYNTH_DIR) buf_depth $(BUF_DEPTH) threads $(TOOL_THREADS) \
	    sdc $(SYNTH_SDC) libraries '$(LIBRARIES)' sources '$(ECO_RTL_FILES)' 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# Probe: the patched copy with the released link unit, synthesized the same
# way. It shows whether the link unit's change alone moves the structure of
# the logic that it leaves unchanged.
ECO_PROBE_DIR = $(ECO_DIR)/synth_links_released
ECO_PROBE_NETLIST = $(ECO_PROBE_DIR)/grysbok_rtr.v
ECO_PROBE_RTL_FILES = $(patsubst rtl/%,$(ECO_PROBE_DIR)/rtl/%,$(RTL_FILES))

.PHONY: eco-synth-probe

eco-synth-probe: $(ECO_PROBE_NETLIST)

$(ECO_PROBE_NETLIST): tools/synth.tcl $(ECO_RTL_STAMP) rtl/link_unit.v $(RTL_HEADERS) $(SYNTH_SDC) $(PLATFORM_STAMP)
	rm -rf $(ECO_PROBE_DIR)
	mkdir -p $(ECO_PROBE_DIR)
	cp -r $(ECO_DIR)/rtl $(ECO_PROBE_DIR)/rtl
	cp rtl/link_unit.v $(ECO_PROBE_DIR)/rtl/link_unit.v
	set -o pipefail; $(GATESYN) tools/synth.tcl \
	    platform $(PLATFORM_DIR) out $(ECO_PROBE_DIR) buf_depth $(BUF_DEPTH) threads $(TOOL_THREADS) \
	    sdc $(SYNTH_SDC) libraries '$(LIBRARIES)' sources '$(ECO_PROBE_RTL_FILES)' 2>&1 | tee $(ECO_PROBE_DIR)/synth.log
