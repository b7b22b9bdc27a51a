# MODEL CHECKING
MODEL_BUILD   := build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODEL_NAMES   := lifecycle bank_pipeline

# A verifier fails on an error, a deadlock, a liveness failure or a cover
# that is never hit, and a run past the limit fails too.
.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  echo "model $$name: $$(( $$(date +%s) - start )) s"; \
	  grep -E "cover .* hit|cover .* not hit|states, .* rules fired" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model $$name FAILED (exit $$status), see $$log"; exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
