# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# The link model runs twice: with core resets and one word in flight on the
# data wire, and without core resets and two words in flight.
LINK_RESTART_EDIT := -e ''
LINK_RETRY_EDIT := -e 's/^  DATA_DEPTH: 1;/  DATA_DEPTH: 2;/' -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 0;/'

# Build and run one model: name, source, sed edits
define model_run
	@echo "model $(1): generating verifier"
	@mkdir -p $(MODEL_BUILD)
	@sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking, at most $(MODEL_TIME_LIMIT) s"
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log || true; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): FAILED (exit $$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
	@echo "model $(1): passed"
endef

# Build and run a model with one fault put in, which must be caught: name,
# source, sed edits, expected message
define model_mutant
	@mkdir -p $(MODEL_BUILD)/mutants
	@sed $(3) $(2) > $(MODEL_BUILD)/mutants/$(1).m
	@if cmp -s $(2) $(MODEL_BUILD)/mutants/$(1).m; then echo "mutant $(1): edit did not apply"; exit 1; fi
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/mutants/$(1).c $(MODEL_BUILD)/mutants/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/mutants/$(1) $(MODEL_BUILD)/mutants/$(1).c -lpthread
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/mutants/$(1) > $(MODEL_BUILD)/mutants/$(1).log 2>&1 || true
	@if grep -qF $(4) $(MODEL_BUILD)/mutants/$(1).log; then \
	  echo "mutant $(1): caught"; \
	else \
	  echo "mutant $(1): NOT caught, see $(MODEL_BUILD)/mutants/$(1).log"; exit 1; \
	fi
endef

# Faults for the mutants
NO_RESTART_WAIT := -e 's/units\[u\].configured & units\[u\].waited & is_restart(w)/units[u].configured \& is_restart(w)/'
CUT_MARKER_WITHOUT_ROOM := -e 's/    if has_room(u, units\[u\].open_vc) then/    if true then/'
NO_SEQUENCE_CHECK := -e 's/  if s = units\[u\].expected then/  if true then/'
TAIL_NEVER_FITS := -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 0;/' -e 's/      room := has_room(u, v);/      room := false;/'
READ_IGNORES_HOST := -e 's/- (taken ? 1 : 0) <= 1 then/- (taken ? 1 : 0) <= 3 then/'
STALE_ACK_REQUEST := -e 's/request.seq := seq_add(context\[request.src\].expected, SEQ_COUNT - 1);/request.seq := request.seq;/'

.PHONY: model model-link model-reorder model-mutants

model: model-link model-reorder

model-link:
	$(call model_run,link_restart,model/link.m,$(LINK_RESTART_EDIT))
	$(call model_run,link_retry,model/link.m,$(LINK_RETRY_EDIT))

model-reorder:
	$(call model_run,reorder,model/reorder.m,-e '')

model-mutants:
	$(call model_mutant,link_no_restart_wait,model/link.m,$(NO_RESTART_WAIT),'ends agree on the sequence')
	$(call model_mutant,link_cut_marker_without_room,model/link.m,$(CUT_MARKER_WITHOUT_ROOM),'virtual channel overflow')
	$(call model_mutant,link_no_sequence_check,model/link.m,$(NO_SEQUENCE_CHECK),'head inside an open packet')
	$(call model_mutant,link_tail_never_fits,model/link.m,$(TAIL_NEVER_FITS),'liveness property "link drains" violated')
	$(call model_mutant,reorder_read_ignores_host,model/reorder.m,$(READ_IGNORES_HOST),'read data lost')
	$(call model_mutant,reorder_stale_ack_request,model/reorder.m,$(STALE_ACK_REQUEST),'every release acknowledged once the node is quiet')
