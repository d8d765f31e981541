MODEL_DIR := model/protocol
MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 1800
RUMUR_FLAGS := --deadlock-detection stuttering --threads $(MODEL_THREADS) \
	--set-capacity 2000000000 --pack-state off

# model, rule switch set to false, error the verifier must report
MODEL_FAULTS := \
	messages:ALIGN_BEHIND:deadlock \
	messages:DIRECT_ALL_PREVIOUS:pivot_broadcast_into_a_pair_in_use \
	messages:ONE_CAPTURE:fill_port_carries_two_captured_rows \
	messages:RELEASE_LEVEL:deadlock \
	pipeline:ALIGN_BEHIND:deadlock \
	pipeline:DIRECT_ALL_PREVIOUS:pivot_broadcast_into_a_pair_in_use \
	pipeline:ONE_CAPTURE:fill_port_carries_two_captured_rows \
	pipeline:RELEASE_LEVEL:deadlock \
	pipeline:JOB_INDEX_HELD:deadlock \
	pipeline:SELECT_ON_SEND:forwarded_output_of_a_row_that_no_descriptor_captured \
	messages:BOUND_HOLDS:bound_pivot_capture_refused

.PHONY: model model-faults $(MODEL_NAMES:%=model-%)
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed invariant, assertion, deadlock or cover.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "model $*: checking"
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	grep -v "states explored in" $(MODEL_BUILD)/$*.log | tail -n 30; \
	echo "model $*: exit $$status after $$((end - start)) s"; \
	test $$status -eq 0

# Each rule switch is turned off once, and the verifier must then fail with the
# expected error.
model-faults:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; switch=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr _ ' '); \
	  variant=$(MODEL_BUILD)/$$name-$$switch; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $(MODEL_DIR)/$$name.m > $$variant.m; \
	  grep -q "^  $$switch: false;" $$variant.m || { echo "model-faults: no switch $$switch in $$name"; failed=1; continue; }; \
	  rumur $(RUMUR_FLAGS) --output $$variant.c $$variant.m && cc -O2 -mcx16 -o $$variant $$variant.c -lpthread || { failed=1; continue; }; \
	  status=0; timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$$expect" $$variant.log; then \
	    echo "model-faults: $$name with $$switch false fails as expected: $$expect"; \
	  else \
	    echo "model-faults: $$name with $$switch false did not fail with: $$expect"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
