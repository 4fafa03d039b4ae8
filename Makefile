# grysbok-rtr build

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/grysbok_rtr.toml

include tools/tools.mk
-include tools/sim.mk
include flow/flow.mk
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
