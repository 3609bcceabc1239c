# Protocol models, run by hand outside CI

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_NAMES := messages pipeline

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: model/ssu_%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 1 on a failed check, a missed cover or a deadlock.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	rm -f $@
	$< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v 'explored in' $(MODEL_BUILD)/$*.log | tail -60; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tee $@
