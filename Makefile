# grysbok-rtr build

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/grysbok_rtr.toml

include tools/tools.mk
-include tools/sim.mk
include flow/flow.mk
-include flow/views.mk
-include tools/gatesim.mk
-include tools/checks_tools.mk
-include scripts/checks.mk
-include model/model.mk

.PHONY: all platform ci-signoff early ci check clean FORCE

FORCE:

all: place

# Build the platform copy without the withdrawn memory
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): scripts/tech_setup.sh FORCE
	scripts/tech_setup.sh $(PLATFORM_DIR)

# Run the sign-off checks that need only the sources
ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# Hold the placed design's constraints and taps to the limits
early: $(PNR_DIR)/5_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_place.def

# Everything that CI runs on a landing
ci: ci-signoff place lec-place early check-floorplan check-floorplan-fails

clean:
	rm -rf build/*

# Bump feed points of the drop analysis, from the routed grid
BUMP_PITCH = 40
BUMP_PAD = 10
BUMP_SOURCES = $(PNR_DIR)/bump_sources.toml

.PHONY: bump-sources bump-sources-check

$(BUMP_SOURCES): scripts/bump_sources.py $(PNR_DIR)/9_final.def
	python3 scripts/bump_sources.py $(PNR_DIR)/9_final.def M9 $(BUMP_PITCH) $(BUMP_PAD) $@

bump-sources: $(BUMP_SOURCES)
	@cat $<

# Fail when the sign-off configuration feeds points that the grid no longer has
bump-sources-check: $(BUMP_SOURCES)
	@grep '^sources\.' $(SIGNOFF_CONFIG) | diff - $(BUMP_SOURCES) > /dev/null \
	    || { echo "the feed points in $(SIGNOFF_CONFIG) differ from $(BUMP_SOURCES)"; exit 1; }
	@echo "feed points match the routed grid"
