# Hold cell census

HOLD_CENSUS_REPORT ?= $(PNR_DIR)/reports/hold_census.rpt
HOLD_CENSUS_LOG = $(basename $(HOLD_CENSUS_REPORT)).log
HOLD_CENSUS_FAILS = $(basename $(HOLD_CENSUS_REPORT))_fails

# Name the database by its absolute path. No rule makes that name, so the
# census never reruns a layout stage and stops when the database is missing.
HOLD_CENSUS_DB = $(abspath $(PNR_DIR))/9_final.odb

.PHONY: hold-census hold-census-fails

hold-census: $(HOLD_CENSUS_REPORT)

$(HOLD_CENSUS_REPORT): $(HOLD_CENSUS_DB) flow/hold_census.tcl
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@mkdir -p $(@D)
	set -o pipefail; $(PNR_ENV) HOLD_CENSUS_REPORT=$@ $(PNR_RUN) flow/hold_census.tcl 2>&1 | tee $(HOLD_CENSUS_LOG)

# Show the consistency check failing with the scan inputs left out of the classifier
hold-census-fails: $(HOLD_CENSUS_DB) flow/hold_census.tcl
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@mkdir -p $(dir $(HOLD_CENSUS_REPORT))
	rm -f $(HOLD_CENSUS_FAILS).rpt
	if $(PNR_ENV) HOLD_CENSUS_REPORT=$(HOLD_CENSUS_FAILS).rpt HOLD_CENSUS_DROP=scan $(PNR_RUN) flow/hold_census.tcl \
	    > $(HOLD_CENSUS_FAILS).log 2>&1; then \
	    echo "the census passed without the scan class"; exit 1; fi
	grep -E '^check: .*FAIL$$' $(HOLD_CENSUS_FAILS).log
	grep 'hold census is inconsistent: .* hold cells in no class' $(HOLD_CENSUS_FAILS).log
	test ! -e $(HOLD_CENSUS_FAILS).rpt
	@echo "the census failed without the scan class, as it must"

# Scan hop census of a stage: hold slack, skew and wire length of every hop
# at the fast corner, against the chain report, and its summary table
HOPS_STAGE ?= 6_cts_tree
# Stages before the scan order carry the stitch's chains
HOPS_CHAINS ?= $(PNR_DIR)/reports/$(if $(filter 4_% 5_% 6_cts_tree,$(HOPS_STAGE)),scan_chains_stitch.txt,scan_chains.txt)
HOPS_REPORT = $(PNR_DIR)/reports/scan_hops_$(HOPS_STAGE)
HOPS_MARGIN ?= 13
HOPS_SPEF ?=

.PHONY: scan-hops

# The databases are read, never made, here: with PNR_DIR given as an absolute
# path a prerequisite would name a layout rule's target and rerun the stage.
scan-hops: flow/scan_hops.tcl scripts/scan_hops.py
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@test -f $(PNR_DIR)/$(HOPS_STAGE).odb || { echo "no database $(PNR_DIR)/$(HOPS_STAGE).odb"; exit 1; }
	@mkdir -p $(PNR_DIR)/reports
	set -o pipefail; $(PNR_ENV) HOPS_STAGE=$(HOPS_STAGE) HOPS_REPORT=$(HOPS_REPORT) HOPS_CHAINS=$(HOPS_CHAINS) HOPS_SPEF=$(HOPS_SPEF) \
	    $(PNR_RUN) flow/scan_hops.tcl 2>&1 | tee $(HOPS_REPORT).log
	python3 scripts/scan_hops.py $(HOPS_REPORT).txt --margin $(HOPS_MARGIN) | tee $(HOPS_REPORT).rpt

# Hold that each stage's own estimate loses on the way to sign-off, endpoint
# by endpoint at the fast corner (plan, Hold margin). The reference is the
# ECO's extraction of its result, which is made as sign-off makes its own;
# LOSS_REFERENCE may name sign-off's FF SPEF instead.
LOSS_DIR ?= $(PNR_DIR)/reports/hold_loss
LOSS_REFERENCE ?= $(abspath $(PNR_DIR))/eco/8_eco.spef
# stage:parasitics:margin, the margin being the stage's hold repair margin
LOSS_STAGES ?= 6_cts:placement:13 7_groute:global_routing:12 8_droute:extraction:12
LOSS_RUN = $(PNR_ENV) ENDPOINTS_STAGE=$(1) ENDPOINTS_PARASITICS=$(2) ENDPOINTS_REPORT=$(LOSS_DIR)/$(3).txt \
    $(PNR_RUN) flow/hold_endpoints.tcl > $(LOSS_DIR)/$(3).log 2>&1 || { echo "hold endpoints of $(3) failed"; exit 1; }

.PHONY: hold-loss

hold-loss: flow/hold_endpoints.tcl scripts/hold_loss.py
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@for stage in 8_eco $(foreach stage,$(LOSS_STAGES),$(word 1,$(subst :, ,$(stage)))); do \
	    test -f $(PNR_DIR)/$$stage.odb || { echo "no database $(PNR_DIR)/$$stage.odb"; exit 1; }; done
	@test -f $(LOSS_REFERENCE) || { echo "no reference parasitics at $(LOSS_REFERENCE)"; exit 1; }
	@mkdir -p $(LOSS_DIR)
	$(call LOSS_RUN,8_eco,$(LOSS_REFERENCE),reference)
	$(foreach stage,$(LOSS_STAGES),$(call LOSS_RUN,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 1,$(subst :, ,$(stage))));)
	python3 scripts/hold_loss.py $(LOSS_DIR)/reference.txt \
	    $(foreach stage,$(LOSS_STAGES),$(word 1,$(subst :, ,$(stage)))=$(LOSS_DIR)/$(word 1,$(subst :, ,$(stage))).txt=$(word 3,$(subst :, ,$(stage)))) \
	    | tee $(LOSS_DIR)/hold_loss.rpt
