SHELL := /bin/bash

BUILD   := ../build/model
MODELS  := tl_messages tl_atomic
THREADS := 4

# The atomic model stops once every operation is done, so its progress
# check is the liveness property alone.
DEADLOCK.tl_messages := stuck
DEADLOCK.tl_atomic   := off

.PHONY: model rumur clean

model: rumur $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

rumur:
	@command -v rumur >/dev/null || apt-get install -y rumur

# GENERATE AND COMPILE
$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection $(DEADLOCK.$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# RUN
# The verifier exits non-zero on any error, which fails the target.
$(BUILD)/%.log: $(BUILD)/%
	$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E 'states, .* rules fired' $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
