# Project checks on the routed layout

CHECKS_DIR ?= build/checks
PNR_DIR ?= build/pnr
PLATFORM_DIR ?= build/platform/asap7

.PHONY: slvt-share slvt-share-fails

# Share of SLVT cells among the standard cells of the routed layout
SLVT_LIMIT ?= 32
SLVT_DEF = $(PNR_DIR)/9_final.def
SLVT_SHARE = python3 scripts/slvt_share.py --lef-dir $(PLATFORM_DIR)/lef --limit $(SLVT_LIMIT)

slvt-share:
	$(SLVT_SHARE) $(SLVT_DEF)

# Show the check failing on a copy in which every cell is its SLVT twin
slvt-share-fails:
	@test -f $(SLVT_DEF) || { echo "$(SLVT_DEF) not found"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	sed -e '/^COMPONENTS /,/^END COMPONENTS/s/\(_ASAP7_75t_\)L /\1SL /' $(SLVT_DEF) > $(CHECKS_DIR)/slvt_only.def
	@if ! grep -q '_ASAP7_75t_L ' $(SLVT_DEF); then echo "no LVT cell to rename in $(SLVT_DEF)"; exit 1; fi
	@$(SLVT_SHARE) $(CHECKS_DIR)/slvt_only.def; status=$$?; \
	    if test $$status -eq 1; then echo "the check failed on a layout of SLVT cells, as it must"; \
	    else echo "the check ended with $$status on a layout of SLVT cells, not with a failed share"; exit 1; fi
