MODEL_DIR := build/model
MODEL_RUMUR := rumur --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16

# Each variant flips one design-rule constant and must give a counterexample.
MODEL_VARIANTS := \
  messages.OLDER_FIRST \
  messages.SEARCH_TRACKER \
  messages.SEARCH_ROB \
  messages.ZERO_TAKES_B \
  messages.RELEASE_ON_ACK \
  messages.ADMIT_WHEN_DISABLED \
  bank_pipeline.FORWARD \
  bank_pipeline.OLDEST_FIRST \
  bank_pipeline.ROUND_ROBIN \
  bank_pipeline.UPDATE_STALL

.PHONY: model model-messages model-bank-pipeline model-variants

model: model-messages model-bank-pipeline model-variants

$(MODEL_DIR):
	mkdir -p $@

# CHECKERS
$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	$(MODEL_RUMUR) --threads 4 --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# DEFAULT RULES MUST PASS
model-messages: $(MODEL_DIR)/messages
	$< > $<.log 2>&1 || { tail -60 $<.log; exit 1; }
	grep -E "No error|states," $<.log

model-bank-pipeline: $(MODEL_DIR)/bank_pipeline
	$< > $<.log 2>&1 || { tail -60 $<.log; exit 1; }
	grep -E "No error|states," $<.log

# VARIANTS MUST FAIL
# One thread keeps the search breadth-first, so the trace is a shortest one.
model-variants: | $(MODEL_DIR)
	@set -e; for variant in $(MODEL_VARIANTS); do \
	  source=$${variant%%.*}; constant=$${variant#*.}; \
	  sed -e "/^  $$constant :/{s/true;/false;/;t" -e "s/false;/true;/;}" \
	    model/$$source.m > $(MODEL_DIR)/$$variant.m; \
	  $(MODEL_RUMUR) --threads 1 --output $(MODEL_DIR)/$$variant.c $(MODEL_DIR)/$$variant.m; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$variant $(MODEL_DIR)/$$variant.c -lpthread; \
	  if $(MODEL_DIR)/$$variant > $(MODEL_DIR)/$$variant.log 2>&1; then \
	    echo "$$variant: no counterexample"; exit 1; \
	  fi; \
	  echo "$$variant: $$(grep -m1 -E 'failed|deadlock' $(MODEL_DIR)/$$variant.log | sed 's/^[[:space:]]*//')"; \
	done
