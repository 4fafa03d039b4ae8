# Physical design stages

PNR_DIR ?= build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= sdc/grysbok_rtr_func.sdc
PNR_SHIFT_SDC ?= sdc/grysbok_rtr_shift.sdc
PLATFORM_DIR ?= build/platform/asap7
PLATFORM_STAMP ?= build/platform/asap7.sha256
REPLAY_ARRANGEMENT ?= setback
OPENROAD ?= openroad
LAYOUT_IMAGE ?= build/grysbok_rtr_place.png
ROUTED_IMAGE ?= build/grysbok_rtr_routed.png
KLAYOUT ?= klayout
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# The SRAM model has no drawn layout, so it stays a black box with its LEF pins
GDS_ALLOW_EMPTY = fakeram_256x64

PNR_SUMS = $(PNR_DIR)/sums
PNR_COMMON = flow/settings.tcl flow/common.tcl $(PNR_SDC) $(PLATFORM_STAMP)
PNR_BACKEND = $(PNR_COMMON) flow/backend.tcl $(PNR_SHIFT_SDC)
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) \
    PNR_DIR=$(PNR_DIR) REPLAY_ARRANGEMENT=$(REPLAY_ARRANGEMENT) NETLIST_STAGE=$(basename $(@F))
CHECK_ENV = $(PNR_ENV) QT_QPA_PLATFORM=offscreen

.PHONY: check-scan check-scan-fails floorplan place cts-tree scan-order cts groute droute eco final layout-image-routed bands ir-estimate layout-image check-floorplan check-floorplan-fails r9-compare pnr-force

floorplan: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/5_place.odb
cts-tree: $(PNR_DIR)/6_cts_tree.odb
scan-order: $(PNR_DIR)/6_scan_order.odb
cts: $(PNR_DIR)/6_cts.odb
groute: $(PNR_DIR)/7_groute.odb
droute: $(PNR_DIR)/8_droute.odb
eco: $(PNR_DIR)/8_eco.odb
final: $(PNR_DIR)/9_final.odb $(PNR_DIR)/9_final.gds
layout-image-routed: $(ROUTED_IMAGE)
bands: $(PNR_DIR)/reports/bands.rpt
layout-image: $(LAYOUT_IMAGE)

# A stage's sum file changes only when the content of its inputs does, so a
# touched file with the same content redoes nothing.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out pnr-force,$^); echo "arrangement $(REPLAY_ARRANGEMENT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

define run_stage
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	set -o pipefail; $(PNR_ENV) $(3) $(PNR_RUN) $(1) 2>&1 | tee $(PNR_DIR)/logs/$(2).log
endef

pnr-force:

$(PNR_SUMS)/floorplan.sum: $(PNR_NETLIST) $(PNR_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl pnr-force
	$(content_sum)

$(PNR_SUMS)/scan_swap.sum: $(PNR_COMMON) flow/scan_swap.tcl pnr-force
	$(content_sum)

$(PNR_SUMS)/pdn.sum: $(PNR_COMMON) flow/pdn.tcl pnr-force
	$(content_sum)

$(PNR_SUMS)/scan_stitch.sum: $(PNR_COMMON) flow/scan_stitch.tcl pnr-force
	$(content_sum)

$(PNR_SUMS)/place.sum: $(PNR_COMMON) flow/place.tcl pnr-force
	$(content_sum)

$(PNR_SUMS)/bands.sum: $(PNR_COMMON) flow/bands.tcl pnr-force
	$(content_sum)

$(PNR_DIR)/1_floorplan.odb: $(PNR_SUMS)/floorplan.sum
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_scan_swap.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_SUMS)/scan_swap.sum
	$(call run_stage,flow/scan_swap.tcl,2_scan_swap)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_scan_swap.odb $(PNR_SUMS)/pdn.sum
	$(call run_stage,flow/pdn.tcl,3_pdn)

$(PNR_DIR)/4_scan_stitch.odb: $(PNR_DIR)/3_pdn.odb $(PNR_SUMS)/scan_stitch.sum
	$(call run_stage,flow/scan_stitch.tcl,4_scan_stitch)

$(PNR_DIR)/5_place.odb: $(PNR_DIR)/4_scan_stitch.odb $(PNR_SUMS)/place.sum
	$(call run_stage,flow/place.tcl,5_place)

$(PNR_SUMS)/cts_tree.sum: $(PNR_BACKEND) flow/cts.tcl pnr-force
	$(content_sum)

$(PNR_DIR)/6_cts_tree.odb: $(PNR_DIR)/5_place.odb $(PNR_SUMS)/cts_tree.sum
	$(call run_stage,flow/cts.tcl,6_cts_tree)

# The chains are ordered again on the built tree, before any hold repair
$(PNR_SUMS)/scan_order.sum: $(PNR_BACKEND) flow/scan_order.tcl pnr-force
	$(content_sum)

$(PNR_DIR)/6_scan_order.odb: $(PNR_DIR)/6_cts_tree.odb $(PNR_SUMS)/scan_order.sum
	$(call run_stage,flow/scan_order.tcl,6_scan_order)

# Name the chain report that the scan order stage writes, for parallel make
$(PNR_DIR)/reports/scan_chains.txt: $(PNR_DIR)/6_scan_order.odb ;

$(PNR_SUMS)/cts.sum: $(PNR_BACKEND) flow/cts_repair.tcl flow/clock_report.tcl pnr-force
	$(content_sum)

$(PNR_DIR)/6_cts.odb: $(PNR_DIR)/6_scan_order.odb $(PNR_SUMS)/cts.sum
	$(call run_stage,flow/cts_repair.tcl,6_cts)

$(PNR_SUMS)/groute.sum: $(PNR_BACKEND) flow/groute.tcl pnr-force
	$(content_sum)

$(PNR_DIR)/7_groute.odb: $(PNR_DIR)/6_cts.odb $(PNR_SUMS)/groute.sum
	$(call run_stage,flow/groute.tcl,7_groute)

$(PNR_SUMS)/droute.sum: $(PNR_BACKEND) flow/droute.tcl pnr-force
	$(content_sum)

$(PNR_DIR)/8_droute.odb: $(PNR_DIR)/7_groute.odb $(PNR_SUMS)/droute.sum
	$(call run_stage,flow/droute.tcl,8_droute)

# Post-route ECO. The routed stage is extracted as sign-off extracts it, the
# setup-critical endpoints are listed at the slow corner, hold is repaired at
# the fast corner, slews and loads at the slow corner, each time routing the
# touched nets again, and the result is extracted and timed again at each
# corner alone.
define run_extract
	@mkdir -p $(PNR_DIR)/logs
	set -o pipefail; $(PNR_ENV) EXTRACT_STAGE=$(1) $(OPENROAD) -no_init -no_splash -threads $(EXTRACT_THREADS) -exit \
	    flow/eco_extract.tcl 2>&1 | tee $(PNR_DIR)/logs/$(1)_extract.log
endef
EXTRACT_THREADS ?= 4

$(PNR_SUMS)/eco.sum: $(PNR_BACKEND) flow/eco_extract.tcl flow/eco_guard.tcl flow/eco.tcl flow/eco_limits.tcl \
    flow/eco_check.tcl pnr-force
	$(content_sum)

$(PNR_DIR)/8_eco.odb: $(PNR_DIR)/8_droute.odb $(PNR_SUMS)/eco.sum
	$(call run_extract,8_droute)
	$(call run_stage,flow/eco_guard.tcl,8_eco_guard)
	$(call run_stage,flow/eco.tcl,8_eco_hold)
	$(call run_extract,8_eco_hold)
	$(call run_stage,flow/eco_limits.tcl,8_eco_limits)
	$(call run_extract,8_eco)
	$(call run_stage,flow/eco_check.tcl,8_eco_check_FF,ECO_CORNER=FF)
	$(call run_stage,flow/eco_check.tcl,8_eco_check_SS,ECO_CORNER=SS)

$(PNR_SUMS)/final.sum: $(PNR_BACKEND) flow/final.tcl flow/clock_report.tcl pnr-force
	$(content_sum)

$(PNR_DIR)/9_final.odb: $(PNR_DIR)/8_eco.odb $(PNR_SUMS)/final.sum
	$(call run_stage,flow/final.tcl,9_final)

$(PNR_DIR)/9_final.def $(PNR_DIR)/9_final.v: $(PNR_DIR)/9_final.odb ;

# Merge the cells' layouts into the routed design
$(PNR_DIR)/9_final.gds: $(PNR_DIR)/9_final.def scripts/gds_merge.py
	set -o pipefail; $(KLAYOUT) -zz -rd def_file=$(PNR_DIR)/9_final.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(abspath $(GDS_LEFS))" -rd cell_gds="$(abspath $(CELL_GDS))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -r scripts/gds_merge.py 2>&1 | tee $(PNR_DIR)/logs/9_final_gds.log

# Write the placed netlist for the equivalence check
$(PNR_DIR)/5_place.v: $(PNR_DIR)/5_place.odb flow/netlist.tcl
	$(call run_stage,flow/netlist.tcl,5_place_netlist)

$(PNR_DIR)/2_scan_swap.def: $(PNR_DIR)/2_scan_swap.odb ;
$(PNR_DIR)/5_place.def: $(PNR_DIR)/5_place.odb ;

$(PNR_DIR)/reports/bands.rpt: $(PNR_DIR)/5_place.odb $(PNR_SUMS)/bands.sum
	$(call run_stage,flow/bands.tcl,bands)

$(ROUTED_IMAGE): $(PNR_DIR)/9_final.def scripts/layout_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PNR_DIR)/9_final.def LAYOUT_IMAGE=$@ LAYOUT_WIRES=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit scripts/layout_image.tcl

$(LAYOUT_IMAGE): $(PNR_DIR)/5_place.def scripts/layout_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PNR_DIR)/5_place.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit scripts/layout_image.tcl

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: $(PNR_DIR)/5_place.def $(PNR_DIR)/2_scan_swap.def
	$(CHECK_ENV) CHECK_STAGE=start CHECK_DEF=$(PNR_DIR)/2_scan_swap.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_DEF=$(PNR_DIR)/5_place.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Show the check failing on a copy with a turned macro and a north pin moved west
check-floorplan-fails: $(PNR_DIR)/5_place.def $(PNR_DIR)/2_scan_swap.def
	sed -e '/fakeram_256x64/{s/ N ;/ E ;/;s/ FN ;/ E ;/}' \
	    -e '/^ *- link_n_in_flit\[0\] /,/;/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 12 100000 )/' \
	    $(PNR_DIR)/5_place.def > $(PNR_DIR)/broken_place.def
	if $(CHECK_ENV) CHECK_DEF=$(PNR_DIR)/broken_place.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_floorplan_fails.log 2>&1; then \
	    echo "the check passed a broken layout"; exit 1; fi
	grep -E '^FAIL' $(PNR_DIR)/logs/check_floorplan_fails.log
	grep -q 'orientation' $(PNR_DIR)/logs/check_floorplan_fails.log
	grep -q 'link_n_in_flit\[0\]' $(PNR_DIR)/logs/check_floorplan_fails.log
	@echo "the check failed on the broken layout, as it must"

# The scan rules on the routed layout, where the chains have their final order
check-scan: $(PNR_DIR)/9_final.def
	$(CHECK_ENV) CHECK_STAGE=scan CHECK_DEF=$(PNR_DIR)/9_final.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Show the scan rules failing on a copy where one flop of chain 3 has lost its scan input
check-scan-fails: $(PNR_DIR)/9_final.def
	python3 scripts/break_scan_def.py $(PNR_DIR)/9_final.def $(PNR_DIR)/reports/scan_chains.txt $(PNR_DIR)/broken_scan.def
	if $(CHECK_ENV) CHECK_STAGE=scan CHECK_DEF=$(PNR_DIR)/broken_scan.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_scan_fails.log 2>&1; then \
	    echo "the check passed a broken chain"; exit 1; fi
	grep -E '^FAIL' $(PNR_DIR)/logs/check_scan_fails.log
	grep -q 'more than one flop apart' $(PNR_DIR)/logs/check_scan_fails.log
	grep -q 'lie in no chain' $(PNR_DIR)/logs/check_scan_fails.log
	@echo "the scan rules failed on the broken chain, as they must"

# Place both replay arrangements and compare their bands
r9-compare:
	$(MAKE) bands REPLAY_ARRANGEMENT=setback PNR_DIR=build/pnr
	$(MAKE) bands REPLAY_ARRANGEMENT=flush PNR_DIR=build/pnr_flush
	cat build/pnr/reports/bands.rpt build/pnr_flush/reports/bands.rpt

# Estimate the static drop from bumps on a square grid
ir-estimate: $(PNR_DIR)/reports/ir.rpt

$(PNR_SUMS)/ir.sum: $(PNR_COMMON) flow/ir.tcl pnr-force
	$(content_sum)

$(PNR_DIR)/reports/ir.rpt: $(PNR_DIR)/5_place.odb $(PNR_SUMS)/ir.sum
	$(call run_stage,flow/ir.tcl,ir)
