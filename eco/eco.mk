# Functional ECO of Release 1.2 on the Release 1.1 layout

ECO_NAME = host_event
ECO_DIR = build/eco/$(ECO_NAME)
ECO_SOURCES = eco/$(ECO_NAME)
ECO_RTL_STAMP = $(ECO_DIR)/rtl.stamp
ECO_TB_STAMP = $(ECO_DIR)/tb.stamp
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_SIGNOFF_CONFIG = signoff/grysbok_rtr_$(ECO_NAME).toml

.PHONY: eco-sources

eco-sources: $(ECO_RTL_STAMP) $(ECO_TB_STAMP)

# Apply the patches to copies of the released RTL and testbench
$(ECO_RTL_STAMP): $(wildcard rtl/*) $(ECO_SOURCES)/rtl.patch
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -s -d $(ECO_DIR) --no-backup-if-mismatch < $(ECO_SOURCES)/rtl.patch
	touch $@

$(ECO_TB_STAMP): $(shell find tb -type f) $(wildcard $(ECO_SOURCES)/tb.patch)
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	if test -f $(ECO_SOURCES)/tb.patch; then patch -p1 -s -d $(ECO_DIR) --no-backup-if-mismatch < $(ECO_SOURCES)/tb.patch; fi
	touch $@

$(ECO_RTL_FILES): $(ECO_RTL_STAMP) ;

# Layout of the ECO, on the Release 1.1 routed database
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_NETS = $(ECO_DIR)/nets.tcl
ECO_PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(ECO_SYNTH_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) \
    PNR_DIR=$(ECO_PNR_DIR) REPLAY_ARRANGEMENT=$(REPLAY_ARRANGEMENT)
ECO_LIBRARIES = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

define eco_stage
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	set -o pipefail; $(ECO_PNR_ENV) $(3) $(PNR_RUN) $(1) 2>&1 | tee $(ECO_PNR_DIR)/logs/$(2).log
endef

.PHONY: eco-nets eco-route

eco-nets: $(ECO_NETS)
eco-route: $(ECO_PNR_DIR)/8_droute.odb

# A stage is redone when the content of its inputs changes, as in the
# release's flow
ECO_SUMS = $(ECO_PNR_DIR)/sums

$(ECO_SUMS)/nets.sum: scripts/eco_nets.py $(PNR_DIR)/9_final.v $(PNR_DIR)/9_final.def pnr-force
	$(content_sum)

$(ECO_SUMS)/route.sum: $(PNR_DIR)/9_final.odb $(PNR_DIR)/reports/scan_chains.txt $(ECO_NETS) $(ECO_SYNTH_NETLIST) \
    flow/eco_host_event.tcl flow/eco_frozen.tcl $(PNR_BACKEND) pnr-force
	$(content_sum)

$(ECO_SUMS)/repair.sum: flow/eco_extract.tcl flow/eco_guard.tcl flow/eco_host_event_hold.tcl \
    flow/eco_host_event_limits.tcl flow/eco_check.tcl $(PNR_BACKEND) pnr-force
	$(content_sum)

$(ECO_SUMS)/final.sum: flow/final.tcl flow/clock_report.tcl $(PNR_BACKEND) pnr-force
	$(content_sum)

# Find the nets that the ECO connects to, by their function in the routed netlist
$(ECO_NETS): $(ECO_SUMS)/nets.sum
	@mkdir -p $(@D)
	set -o pipefail; python3 scripts/eco_nets.py $(PNR_DIR)/9_final.v $(PNR_DIR)/9_final.def $@.new $(ECO_LIBRARIES) \
	    2>&1 | tee $(ECO_DIR)/nets.log
	mv $@.new $@

# The gate changes, the new scan flops, their places and their routes
$(ECO_PNR_DIR)/8_droute.odb: $(ECO_SUMS)/route.sum
	$(call eco_stage,flow/eco_host_event.tcl,8_droute,ECO_START=$(PNR_DIR)/9_final.odb ECO_NETS=$(ECO_NETS) \
	    ECO_CHAINS=$(PNR_DIR)/reports/scan_chains.txt)

# Hold and limit repair on the ECO, with the release's post-route rules and
# checks. The functional stage takes the name of the release's routed stage,
# so that the release's extraction, guard, check and final scripts run on it
# unchanged.
define eco_extract
	@mkdir -p $(ECO_PNR_DIR)/logs
	set -o pipefail; $(ECO_PNR_ENV) EXTRACT_STAGE=$(1) $(OPENROAD) -no_init -no_splash -threads $(EXTRACT_THREADS) -exit \
	    flow/eco_extract.tcl 2>&1 | tee $(ECO_PNR_DIR)/logs/$(1)_extract.log
endef

.PHONY: eco-final eco-gds

eco-final: $(ECO_PNR_DIR)/9_final.odb $(ECO_PNR_DIR)/9_final.gds

$(ECO_PNR_DIR)/8_eco.odb: $(ECO_PNR_DIR)/8_droute.odb $(ECO_SUMS)/repair.sum
	$(call eco_extract,8_droute)
	$(call eco_stage,flow/eco_guard.tcl,8_eco_guard)
	$(call eco_stage,flow/eco_host_event_hold.tcl,8_eco_hold)
	$(call eco_extract,8_eco_hold)
	$(call eco_stage,flow/eco_host_event_limits.tcl,8_eco_limits)
	$(call eco_extract,8_eco)
	$(call eco_stage,flow/eco_check.tcl,8_eco_check_FF,ECO_CORNER=FF)
	$(call eco_stage,flow/eco_check.tcl,8_eco_check_SS,ECO_CORNER=SS)

$(ECO_PNR_DIR)/9_final.odb: $(ECO_PNR_DIR)/8_eco.odb $(ECO_SUMS)/final.sum
	$(call eco_stage,flow/final.tcl,9_final)

$(ECO_PNR_DIR)/9_final.def $(ECO_PNR_DIR)/9_final.v $(ECO_PNR_DIR)/9_final.spef: $(ECO_PNR_DIR)/9_final.odb ;

$(ECO_PNR_DIR)/9_final.gds: $(ECO_PNR_DIR)/9_final.def scripts/gds_merge.py
	set -o pipefail; $(KLAYOUT) -zz -rd def_file=$(ECO_PNR_DIR)/9_final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(abspath $(GDS_LEFS))" \
	    -rd cell_gds="$(abspath $(CELL_GDS))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -r scripts/gds_merge.py 2>&1 | tee $(ECO_PNR_DIR)/logs/9_final_gds.log

# Picture of the routed ECO layout
ECO_ROUTED_IMAGE = $(ECO_DIR)/grysbok_rtr_routed.png

.PHONY: eco-image

eco-image: $(ECO_ROUTED_IMAGE)

$(ECO_ROUTED_IMAGE): $(ECO_PNR_DIR)/9_final.def scripts/layout_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(ECO_PNR_DIR)/9_final.def LAYOUT_IMAGE=$@ LAYOUT_WIRES=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit scripts/layout_image.tcl
