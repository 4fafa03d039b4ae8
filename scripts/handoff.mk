# Hand-off package

PNR_DIR ?= build/pnr
VIEWS_DIR ?= $(PNR_DIR)/views
GATESIM_DIR ?= build/gatesim
CHECKS_DIR ?= build/checks
SIGNOFF_OUT ?= build/signoff/grysbok_rtr
HANDOFF_DIR ?= build/handoff
HANDOFF_BROKEN = $(HANDOFF_DIR)_broken
HANDOFF_RELEASE ?= Release 1.3
HANDOFF_TARGET_PREFIX ?=
HANDOFF = python3 scripts/handoff.py

.PHONY: handoff handoff-check handoff-check-fails handoff-release-fails

# Gather what the layout, the views, sign-off and the own checks left behind.
# Nothing here is a prerequisite, so that the package never starts a layout
# stage or a sign-off run. The script copies nothing when a source is missing.
handoff:
	$(HANDOFF) pack --out $(HANDOFF_DIR) --release '$(HANDOFF_RELEASE)' --target-prefix '$(HANDOFF_TARGET_PREFIX)' \
	    --pnr-dir $(PNR_DIR) --views-dir $(VIEWS_DIR) --signoff-dir $(SIGNOFF_OUT) --gatesim-dir $(GATESIM_DIR) \
	    --checks-dir $(CHECKS_DIR)

handoff-check:
	$(HANDOFF) check --release '$(HANDOFF_RELEASE)' $(HANDOFF_DIR)

# Show the check failing on a copy of the package with one file removed, one
# emptied, one made older than the database and one edited after packing
HANDOFF_REMOVED = checks/macro_report.txt
HANDOFF_EMPTIED = views/grysbok_rtr_shift.sdc
HANDOFF_AGED = signoff/timing/func/SS/setup.rpt
HANDOFF_EDITED = views/grysbok_rtr_TT.lib
HANDOFF_FAILURES = \
    "FAIL $(HANDOFF_REMOVED): missing" \
    "FAIL $(HANDOFF_EMPTIED): empty" \
    "FAIL $(HANDOFF_EMPTIED): sha256 differs from the manifest" \
    "FAIL $(HANDOFF_AGED): older than layout/9_final.odb" \
    "FAIL $(HANDOFF_EDITED): sha256 differs from the manifest"

handoff-check-fails: handoff-check
	rm -rf $(HANDOFF_BROKEN)
	cp -pr $(HANDOFF_DIR) $(HANDOFF_BROKEN)
	rm $(HANDOFF_BROKEN)/$(HANDOFF_REMOVED)
	: > $(HANDOFF_BROKEN)/$(HANDOFF_EMPTIED)
	touch -d @$$(( $$(stat -c %Y $(HANDOFF_BROKEN)/layout/9_final.odb) - 3600 )) $(HANDOFF_BROKEN)/$(HANDOFF_AGED)
	echo '/* edited after packing */' >> $(HANDOFF_BROKEN)/$(HANDOFF_EDITED)
	@if $(HANDOFF) check --release '$(HANDOFF_RELEASE)' $(HANDOFF_BROKEN) > $(HANDOFF_BROKEN).log 2>&1; then \
	    cat $(HANDOFF_BROKEN).log; echo "the check passed a broken package"; exit 1; fi
	grep '^FAIL' $(HANDOFF_BROKEN).log
	@grep -qx 'HANDOFF FAIL' $(HANDOFF_BROKEN).log || { echo "the check gave no HANDOFF FAIL"; exit 1; }
	@if ! diff <(grep '^FAIL' $(HANDOFF_BROKEN).log | sort) <(printf '%s\n' $(HANDOFF_FAILURES) | sort); then \
	    echo "the failures differ from those of the four changes"; exit 1; fi
	@echo "the check failed on the broken package for exactly its four changes, as it must"

# Show the check failing on a copy of the package whose manifest names another
# release, and on nothing else. The package itself need not pass, so its own
# failures are taken as the baseline.
HANDOFF_OTHER_RELEASE ?= Release 1.0
HANDOFF_RELABELLED = $(HANDOFF_DIR)_relabelled
HANDOFF_LABEL_FAILURE = FAIL MANIFEST.tsv: holds $(HANDOFF_OTHER_RELEASE), not $(HANDOFF_RELEASE)

handoff-release-fails:
	@test -f $(HANDOFF_DIR)/MANIFEST.tsv || { echo "no package in $(HANDOFF_DIR)"; exit 1; }
	rm -rf $(HANDOFF_RELABELLED)
	cp -pr $(HANDOFF_DIR) $(HANDOFF_RELABELLED)
	sed -i 's/^# release .*/# release $(HANDOFF_OTHER_RELEASE)/' $(HANDOFF_RELABELLED)/MANIFEST.tsv
	@grep -qxF '# release $(HANDOFF_OTHER_RELEASE)' $(HANDOFF_RELABELLED)/MANIFEST.tsv \
	    || { echo "no release line was changed"; exit 1; }
	@$(HANDOFF) check --release '$(HANDOFF_RELEASE)' $(HANDOFF_DIR) > $(HANDOFF_RELABELLED).before.log 2>&1 || true
	@if $(HANDOFF) check --release '$(HANDOFF_RELEASE)' $(HANDOFF_RELABELLED) > $(HANDOFF_RELABELLED).log 2>&1; then \
	    cat $(HANDOFF_RELABELLED).log; echo "the check passed a package of $(HANDOFF_OTHER_RELEASE)"; exit 1; fi
	grep '^FAIL MANIFEST' $(HANDOFF_RELABELLED).log
	@grep -qxF '$(HANDOFF_LABEL_FAILURE)' $(HANDOFF_RELABELLED).log || { echo "the check did not name the release"; exit 1; }
	@if ! diff <(grep '^FAIL' $(HANDOFF_RELABELLED).before.log) \
	    <(grep '^FAIL' $(HANDOFF_RELABELLED).log | grep -vxF '$(HANDOFF_LABEL_FAILURE)'); then \
	    echo "the relabelled package fails otherwise than by its release alone"; exit 1; fi
	@echo "the check failed on a package of $(HANDOFF_OTHER_RELEASE) offered as $(HANDOFF_RELEASE), as it must"
