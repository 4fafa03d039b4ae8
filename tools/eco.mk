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
