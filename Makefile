# grysbok-rtr build

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/grysbok_rtr.toml

# Testbench of the release: the bench in tb/ with the release's own cases
TB_DIR = build/bench/tb
TB_STAMP = build/bench/tb.sha256
TB_PATCH = eco/bench/tb.patch

include tools/tools.mk
-include tools/sim.mk
include flow/flow.mk
-include flow/views.mk
-include tools/gatesim.mk
-include tools/checks_tools.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include flow/census.mk
-include model/model.mk

.PHONY: all platform bench-sources ci-signoff early ci check clean FORCE

FORCE:

all: place

# Apply the patch to a copy of tb/ when the content of either changes
bench-sources: $(TB_STAMP)

$(TB_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(shell find tb -type f)) $(TB_PATCH) > $@.new
	@if cmp -s $@.new $@ && test -d $(TB_DIR); then rm $@.new; else \
	    rm -rf $(TB_DIR) && cp -r tb $(TB_DIR) && patch -p1 -s -d $(dir $(TB_DIR)) --no-backup-if-mismatch < $(TB_PATCH) \
	    && mv $@.new $@ && echo "bench sources written to $(TB_DIR)"; fi

# Build the platform copy without the withdrawn memory
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): scripts/tech_setup.sh FORCE
	scripts/tech_setup.sh $(PLATFORM_DIR)

# Run the sign-off checks that need only the sources
CI_SIGNOFF_JOBS ?= 8

ci-signoff: $(TB_STAMP)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS)

# Hold the placed design's constraints and taps to the limits
early: $(PNR_DIR)/5_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_place.def

# Everything that CI runs on a landing
ci: ci-signoff four-state four-state-fails gates-idle gates-idle-fails place lec-place early check-floorplan \
    check-floorplan-fails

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

# The drop under other bump maps: the two rails' phases swapped, and the
# assumed map without the VSS bump nearest the worst point of the drop in the
# sign-off runs S05 and S06 (the south-west reorder bank). Each runs the
# sign-off's drop check alone on a copy of the configuration whose only
# change is its feed points and its name.
IR_VARIANT_DIR = build/ir_variants
IR_OMIT = VSS:10.52:42.384
IR_VARIANTS = swap omit
IR_JOBS ?= 4

.PHONY: ir-variants $(addprefix ir-variant-,$(IR_VARIANTS))

$(IR_VARIANT_DIR)/swap.sources: scripts/bump_sources.py $(PNR_DIR)/9_final.def
	@mkdir -p $(@D)
	python3 scripts/bump_sources.py $(PNR_DIR)/9_final.def M9 $(BUMP_PITCH) $(BUMP_PAD) $@ --swap

$(IR_VARIANT_DIR)/omit.sources: scripts/bump_sources.py $(PNR_DIR)/9_final.def
	@mkdir -p $(@D)
	python3 scripts/bump_sources.py $(PNR_DIR)/9_final.def M9 $(BUMP_PITCH) $(BUMP_PAD) $@ --omit $(IR_OMIT)

# The feed points must be the configuration's last entries, under [power]
$(IR_VARIANT_DIR)/grysbok_rtr-%.toml: $(IR_VARIANT_DIR)/%.sources $(SIGNOFF_CONFIG)
	@test "$$(grep '^\[' $(SIGNOFF_CONFIG) | tail -n 1)" = "[power]" \
	    || { echo "[power] is not the last table of $(SIGNOFF_CONFIG)"; exit 1; }
	@test "$$(grep -c '^sources\.' $(SIGNOFF_CONFIG))" = 2 || { echo "$(SIGNOFF_CONFIG) has no two feed lists"; exit 1; }
	grep -v '^sources\.' $(SIGNOFF_CONFIG) | sed '1a name = "grysbok_rtr-bumps-$*"' > $@
	cat $< >> $@

$(addprefix ir-variant-,$(IR_VARIANTS)): ir-variant-%: $(IR_VARIANT_DIR)/grysbok_rtr-%.toml
	$(SIGNOFF) run $< -D pnr_dir=$(PNR_DIR) --only ir -j $(IR_JOBS) --out build/signoff_ir_$*

ir-variants: $(addprefix ir-variant-,$(IR_VARIANTS))

# Full sign-off: the layout with its post-route ECO and hand-off views, the
# own checks, the sign-off command, the hold cell census and the hand-off
# package. Every part runs even when an earlier one fails, and the summary
# names each verdict.
SIGNOFF_JOBS ?= 8
OWN_CHECKS = check-floorplan check-scan lec-final bump-sources-check macro-report slvt-share views-check four-state gates-idle scan-shift latency-rtl latency-routed idle-power
OWN_CHECKS_FAILING = check-floorplan-fails check-scan-fails macro-report-fails slvt-share-fails views-check-fails four-state-fails gates-idle-fails scan-shift-fails idle-power-fails \
    hold-census-fails handoff-check-fails handoff-release-fails
SIGNOFF_SUMMARY = build/signoff_summary.txt

.PHONY: signoff own-checks own-checks-fail

own-checks:
	@mkdir -p build; : > $(SIGNOFF_SUMMARY); failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then verdict=PASS; else verdict=FAIL; failed="$$failed $$check"; fi; \
	    printf '%-24s %s\n' $$check $$verdict >> $(SIGNOFF_SUMMARY); \
	done; \
	cat $(SIGNOFF_SUMMARY); test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

# Show each own check failing on its bad input
own-checks-fail:
	@failed=""; for check in $(OWN_CHECKS_FAILING); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; test -z "$$failed" || { echo "these checks did not fail on their bad input:$$failed"; exit 1; }

# Run the sign-off command and note its verdict: $(1) configuration, $(2)
# folder, $(3) options, $(4) summary. An OPEN run also exits 0, so the verdict
# is read from the report.
define signoff_run
	if $(SIGNOFF) run $(1) $(3) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); then \
	    verdict=$$(sed -n 's/^ "verdict": "\([A-Z]*\)",$$/\1/p' $(2)/report.json 2>/dev/null); \
	else verdict=FAIL; status=1; fi; \
	printf '%-24s %s\n' signoff "$${verdict:-unread}" >> $(4)
endef

# Pack the hand-off package and check it: $(1) pack target, $(2) check target, $(3) summary
define handoff_run
	if $(MAKE) --no-print-directory $(1) && $(MAKE) --no-print-directory $(2); then verdict=PASS; \
	else verdict=FAIL; status=1; fi; printf '%-24s %s\n' handoff $$verdict >> $(3)
endef

# The hand-off packages are gathered after the sign-off command, whose reports they hold.
SIGNOFF_FLAGS ?=

signoff: $(TB_STAMP) final views
	@status=0; \
	echo "== $(HANDOFF_RELEASE): $(SIGNOFF_CONFIG) on $(PNR_DIR)"; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),,$(SIGNOFF_SUMMARY)); \
	if $(MAKE) --no-print-directory hold-census; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	printf '%-24s %s\n' hold-census $$verdict >> $(SIGNOFF_SUMMARY); \
	$(call handoff_run,handoff,handoff-check,$(SIGNOFF_SUMMARY)); \
	echo "$(HANDOFF_RELEASE), $(SIGNOFF_CONFIG) on $(PNR_DIR) ($(SIGNOFF_SUMMARY)):"; \
	sed 's/^/    /' $(SIGNOFF_SUMMARY); \
	exit $$status
