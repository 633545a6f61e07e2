# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/models
MODEL_NAMES := messages pipeline
MODEL_TIMEOUT := 300
MODEL_RUMUR := rumur
MODEL_THREADS := 8
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_LIBS := -lpthread

# Each fault names a model and a rule constant. The copy with that constant false must fail a property.
MODEL_FAULTS := pipeline:RULE1_BYPASS pipeline:RULE2_WAIT pipeline:RULE5_CLEAR pipeline:RULE5_READS \
	pipeline:RULE6_GUARD messages:RULE2_WAIT messages:RULE5_CLEAR messages:MERGE_KEEPS_OLDEST \
	messages:SUBSTITUTE_MERGED messages:RETIRED_SQUASH_FLUSHES

.PHONY: model model-faults model-always

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model: $(MODEL_RUMUR) is not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

# Run a verifier and keep its log. A time-out, a crash or a missing verdict fails like an error does.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier model-always
	@echo "model: checking $*, limit $(MODEL_TIMEOUT) s"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$(MODEL_BUILD)/$*.verifier > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A3 "error trace for" $(MODEL_BUILD)/$*.log | head -n 4; \
	  echo "model: $* failed, exit status $$status, log in $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	states=$$(grep -E "^[[:space:]]*[0-9]+ states" $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	echo "model: $* passed in $$elapsed s: $$states" | tee $@

# Build each faulty copy and require a property failure, not a time-out
model-faults:
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model: $(MODEL_RUMUR) is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/faults
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; rule=$${fault##*:}; copy=$(MODEL_BUILD)/faults/$${name}_$$rule; \
	  grep -q "^  $$rule: true;" $(MODEL_DIR)/$$name.m || { echo "model: $$rule not found in $$name.m"; failed=1; continue; }; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" $(MODEL_DIR)/$$name.m > $$copy.m; \
	  $(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $$copy.c $$copy.m > $$copy.rumur.log 2>&1 \
	    && $(MODEL_CC) $(MODEL_CFLAGS) -o $$copy.verifier $$copy.c $(MODEL_LIBS) \
	    || { echo "model: $$name without $$rule did not build"; failed=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$copy.verifier > $$copy.log 2>&1; status=$$?; \
	  property=$$(grep -A2 "error trace for" $$copy.log | grep -v "error trace for" | grep -m1 . | sed 's/^[[:space:]]*//'); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "error(s) found" $$copy.log; then \
	    echo "model: $$name without $$rule fails as it must: $$property"; \
	  else \
	    echo "model: $$name without $$rule was not caught (exit status $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
