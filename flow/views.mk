# Hand-off views of the routed block

VIEWS_DIR = $(PNR_DIR)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_BROKEN = $(VIEWS_DIR)/broken
VIEW_CORNERS = SS TT FF
VIEW_MODEL_SDC = $(VIEWS_WORK)/grysbok_rtr_model.sdc
VIEW_ABSTRACT = grysbok_rtr.lef grysbok_rtr.v grysbok_rtr_func.sdc grysbok_rtr_shift.sdc
VIEW_NAMES = grysbok_rtr.gds $(VIEW_ABSTRACT) \
    $(foreach corner,$(VIEW_CORNERS),grysbok_rtr_$(corner).lib grysbok_rtr_$(corner).spef)

# Nominal voltage and temperature of each corner's libraries
VIEW_PVT_SS = 0.63 100
VIEW_PVT_TT = 0.7 25
VIEW_PVT_FF = 0.77 0

# Arcs compared across the corners
VIEW_ARC_OUTPUT = loc_out_valid
VIEW_ARC_INPUT = loc_in_valid

.PHONY: views views-check views-check-fails

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))

# Run the sessions one at a time, each on the router's own threads
.NOTPARALLEL: views

define run_view
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	@mkdir -p $(VIEWS_DIR) $(PNR_DIR)/logs
	set -o pipefail; $(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) $(3) $(PNR_RUN) $(1) 2>&1 | tee $(PNR_DIR)/logs/$(2).log
endef

# Copy the merged layout
$(VIEWS_DIR)/grysbok_rtr.gds: $(PNR_DIR)/9_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract, the netlist and both modes' constraints
$(addprefix $(VIEWS_DIR)/,$(VIEW_ABSTRACT)) &: $(PNR_DIR)/9_final.odb flow/views.tcl $(PNR_BACKEND)
	$(call run_view,flow/views.tcl,views_abstract)

# Drop the port drivers for the models. The parent drives each input with its
# own transition, which the model takes as the index of its tables.
$(VIEW_MODEL_SDC): $(PNR_SDC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "set_driving_cell is left in $@"; exit 1; fi

# Write each corner's parasitics and model in a session of its own. With
# several corners loaded, the fast model would take the slow clock to output.
$(VIEWS_DIR)/grysbok_rtr_%.lib $(VIEWS_DIR)/grysbok_rtr_%.spef: $(PNR_DIR)/9_final.odb $(VIEW_MODEL_SDC) \
    flow/views_lib.tcl $(PNR_BACKEND)
	$(call run_view,flow/views_lib.tcl,views_$*,VIEW_CORNER=$* MODEL_SDC=$(VIEW_MODEL_SDC))

# Print the first value of a Liberty table, by file, pin, timing type, table
# and group (1 for the early one)
view_arc = awk -v pin='$(2)' -v type='$(3)' -v table='$(4)' -v early='$(5)' ' \
    index($$0, "pin(\"" pin "\")") { inside = 1; next } \
    inside && /^    }$$/ { exit } \
    inside && /timing\(\)/ { kind = ""; cond = 0 } \
    inside && /sdf_cond/ { cond = 1 } \
    inside && /timing_type/ { kind = $$3; sub(/;/, "", kind) } \
    inside && kind == type && cond == early && index($$0, table "(") { grab = 1; next } \
    grab && /values/ { sub(/.*values\("/, ""); split($$0, value, ","); print value[1]; exit }' $(1)

# List the port bits of a netlist
view_ports = awk '$$1 == "input" || $$1 == "output" || $$1 == "inout" { \
    name = $$NF; sub(/;$$/, "", name); \
    if ($$2 !~ /^\[/) { print name; next } \
    split($$2, range, ":"); high = substr(range[1], 2) + 0; low = range[2] + 0; \
    if (low > high) { swap = low; low = high; high = swap } \
    for (bit = low; bit <= high; bit++) print name "[" bit "]" }' $(1)

# Check that every file is there
define check_files
  for name in $(VIEW_NAMES); do \
    test -s $$dir/$$name || fail "$$name is missing or empty"; \
  done; \
  test "`od -An -tx1 -N4 $$dir/grysbok_rtr.gds 2>/dev/null | tr -d ' \n'`" = 00060002 || fail "grysbok_rtr.gds has no GDS header"; \
  grep -qa grysbok_rtr $$dir/grysbok_rtr.gds 2>/dev/null || fail "grysbok_rtr.gds has no cell grysbok_rtr";
endef

# Check the netlist and list its ports
define check_netlist
  grep -q '^module grysbok_rtr' $$dir/grysbok_rtr.v 2>/dev/null || fail "grysbok_rtr.v has no module grysbok_rtr"; \
  macros=`grep -c '^ *fakeram_256x64 ' $$dir/grysbok_rtr.v 2>/dev/null`; \
  test "$$macros" = 12 || fail "grysbok_rtr.v has $${macros:-no} fakeram_256x64 instances, not 12"; \
  $(call view_ports,$$dir/grysbok_rtr.v) 2>/dev/null | sort > $$ports_file; \
  ports=`wc -l < $$ports_file`; \
  test $$ports -gt 0 || fail "grysbok_rtr.v has no ports"; \
  wires=`grep -c '^ *wire ' $$dir/grysbok_rtr.v 2>/dev/null`; \
  nets=$$(( $${wires:-0} + ports )); \
  echo "netlist: $$ports port bits, $$nets nets, $${macros:-no} macros";
endef

# Check the abstract for the netlist's ports, the supply pins on M9 and the
# obstructions of the signal layers
define check_abstract
  grep -q '^MACRO grysbok_rtr$$' $$dir/grysbok_rtr.lef 2>/dev/null || fail "grysbok_rtr.lef has no MACRO grysbok_rtr"; \
  missing=`awk '$$1 == "PIN" { print $$2 }' $$dir/grysbok_rtr.lef 2>/dev/null | sort | comm -23 $$ports_file - | wc -l`; \
  test $$missing = 0 || fail "grysbok_rtr.lef lacks $$missing of the netlist's ports"; \
  for supply in VDD VSS; do \
    awk -v pin=$$supply '$$1 == "PIN" && $$2 == pin { inside = 1 } inside && $$1 == "LAYER" && $$2 == "M9" { found = 1 } \
      $$1 == "END" && $$2 == pin { inside = 0 } END { exit !found }' $$dir/grysbok_rtr.lef 2>/dev/null \
      || fail "grysbok_rtr.lef has no $$supply pin on M9"; \
  done; \
  layers=`awk '$$1 == "OBS" { inside = 1 } inside && $$1 == "LAYER" { print $$2 } inside && $$1 == "END" { inside = 0 }' \
    $$dir/grysbok_rtr.lef 2>/dev/null | sort -u | tr '\n' ' '`; \
  for layer in M1 M2 M3 M4 M5 M6 M7; do \
    case " $$layers" in *" $$layer "*) ;; *) fail "grysbok_rtr.lef has no obstruction on $$layer";; esac; \
  done; \
  echo "abstract: obstructions on $$layers";
endef

# Check each corner's model and parasitics. Nets with one pin, such as unused
# carry outputs, have no wire and so no D_NET, which leaves the SPEF a few
# percent short of the netlist.
define check_corners
  $(foreach corner,$(VIEW_CORNERS),pvt_$(corner)="$(VIEW_PVT_$(corner))";) \
  for corner in $(VIEW_CORNERS); do \
    lib=$$dir/grysbok_rtr_$$corner.lib; spef=$$dir/grysbok_rtr_$$corner.spef; \
    eval "pvt=\$$pvt_$$corner"; \
    grep -q "^library (grysbok_rtr_$$corner)" $$lib 2>/dev/null || fail "$$corner model is not library grysbok_rtr_$$corner"; \
    grep -q '^ *cell ("grysbok_rtr")' $$lib 2>/dev/null || fail "$$corner model has no cell grysbok_rtr"; \
    found=`awk -F '[:;]' '$$1 ~ /^ *nom_voltage/ { volts = $$2 + 0 } $$1 ~ /^ *nom_temperature/ { degrees = $$2 + 0 } \
      END { print volts, degrees }' $$lib 2>/dev/null`; \
    test "$$found" = "$$pvt" || fail "$$corner model is made at $$found (V, C), not at $$pvt"; \
    missing=`sed -n 's/^ *pin("\(.*\)") {$$/\1/p' $$lib 2>/dev/null | sort | comm -23 $$ports_file - | wc -l`; \
    test $$missing = 0 || fail "$$corner model lacks $$missing of the netlist's ports"; \
    grep -q '^\*DESIGN "grysbok_rtr"' $$spef 2>/dev/null || fail "$$corner parasitics are not of grysbok_rtr"; \
    counts=`awk '/^\*D_NET/ { nets++ } /^\*END/ { ends++ } END { print nets + 0, ends + 0 }' $$spef 2>/dev/null`; \
    set -- $$counts 0 0; \
    test "$$1" = "$$2" || fail "$$corner parasitics close $$2 of $$1 nets"; \
    test $$(( $$1 * 100 )) -ge $$(( nets * 95 )) -a $$1 -le $$nets || fail "$$corner parasitics hold $$1 nets, the netlist $$nets"; \
    echo "$$corner: model at $$found (V, C), $$1 nets extracted"; \
  done;
endef

# Check that each mode's constraints stand alone and read with any corner
define check_constraints
  for mode in func shift; do \
    sdc=$$dir/grysbok_rtr_$$mode.sdc; \
    case $$mode in func) period=1176;; shift) period=10000;; esac; \
    grep -q "^create_clock -name core_clk -period $$period[.0]* \[get_ports {core_clk}\]" $$sdc 2>/dev/null \
      || fail "$$mode constraints lack core_clk at $$period ps"; \
    grep -q '^create_clock -name hclk .*\[get_ports {hclk}\]' $$sdc 2>/dev/null || fail "$$mode constraints lack hclk"; \
    ! grep -q 'at_mean_arrival\|^source ' $$sdc 2>/dev/null || fail "$$mode constraints still need the helper script"; \
    ! grep -q -e '-library ' $$sdc 2>/dev/null || fail "$$mode constraints name a library of one corner"; \
  done;
endef

# Compare the arcs across the corners, which must be fastest at FF
define check_arcs
  printf '%-6s %12s %12s %10s %10s\n' corner "late c-q" "early c-q" setup hold; \
  for corner in $(VIEW_CORNERS); do \
    lib=$$dir/grysbok_rtr_$$corner.lib; \
    late=`$(call view_arc,$$lib,$(VIEW_ARC_OUTPUT),rising_edge,cell_rise,0) 2>/dev/null`; \
    early=`$(call view_arc,$$lib,$(VIEW_ARC_OUTPUT),rising_edge,cell_rise,1) 2>/dev/null`; \
    setup=`$(call view_arc,$$lib,$(VIEW_ARC_INPUT),setup_rising,rise_constraint,0) 2>/dev/null`; \
    hold=`$(call view_arc,$$lib,$(VIEW_ARC_INPUT),hold_rising,rise_constraint,0) 2>/dev/null`; \
    printf '%-6s %12s %12s %10s %10s\n' $$corner "$${late:-none}" "$${early:-none}" "$${setup:-none}" "$${hold:-none}"; \
    eval "late_$$corner=$${late:-none} early_$$corner=$${early:-none}"; \
  done; \
  awk -v slow=$$late_SS -v typical=$$late_TT -v fast=$$late_FF \
    'BEGIN { exit !(fast + 0 > 0 && fast + 0 < typical + 0 && typical + 0 < slow + 0) }' \
    || fail "late $(VIEW_ARC_OUTPUT) clock to output is not FF < TT < SS ($$late_FF, $$late_TT, $$late_SS)"; \
  awk -v slow=$$early_SS -v fast=$$early_FF 'BEGIN { exit !(fast + 0 > 0 && fast + 0 < slow + 0) }' \
    || fail "early $(VIEW_ARC_OUTPUT) clock to output is not faster at FF than at SS ($$early_FF, $$early_SS)";
endef

# Hold a folder of views to what each file must contain
define check_views
( dir=$(1); status=0; ports_file=`mktemp`; \
  echo "checking $$dir"; \
  fail() { echo "FAIL $$*"; status=1; }; \
  $(check_files) \
  $(check_netlist) \
  $(check_abstract) \
  $(check_corners) \
  $(check_constraints) \
  $(check_arcs) \
  rm -f $$ports_file; \
  if [ $$status = 0 ]; then echo "views pass"; else echo "views fail"; fi; \
  exit $$status )
endef

views-check:
	@$(call check_views,$(VIEWS_DIR))

# Show the check failing on a copy with the shift constraints emptied and the
# slow model in place of the fast one
views-check-fails: views-check
	rm -rf $(VIEWS_BROKEN)
	mkdir -p $(VIEWS_BROKEN)
	for name in $(VIEW_NAMES); do ln -s $(abspath $(VIEWS_DIR))/$$name $(VIEWS_BROKEN)/$$name; done
	rm $(VIEWS_BROKEN)/grysbok_rtr_shift.sdc $(VIEWS_BROKEN)/grysbok_rtr_FF.lib
	touch $(VIEWS_BROKEN)/grysbok_rtr_shift.sdc
	cp $(VIEWS_DIR)/grysbok_rtr_SS.lib $(VIEWS_BROKEN)/grysbok_rtr_FF.lib
	@if $(call check_views,$(VIEWS_BROKEN)) > $(PNR_DIR)/logs/views_check_fails.log 2>&1; then \
	    cat $(PNR_DIR)/logs/views_check_fails.log; echo "the check passed broken views"; exit 1; fi
	grep '^FAIL' $(PNR_DIR)/logs/views_check_fails.log
	grep -q 'grysbok_rtr_shift.sdc is missing or empty' $(PNR_DIR)/logs/views_check_fails.log
	grep -q 'FF model is made at 0.63 100' $(PNR_DIR)/logs/views_check_fails.log
	@echo "the check failed on the broken views, as it must"
