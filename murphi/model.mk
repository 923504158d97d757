# Murphi model checks

MODEL_SRC ?= murphi
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := ide_messages ide_messages_noreset ctr_pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
	@echo "model: all $(words $(MODEL_NAMES)) runs passed"

# same model with core reset off, for the drain check
$(MODEL_BUILD)/ide_messages_noreset.m: $(MODEL_SRC)/ide_messages.m
	@mkdir -p $(@D)
	sed 's/^  CoreResetEnabled: true;/  CoreResetEnabled: false;/' $< > $@
	grep -q '^  CoreResetEnabled: false;' $@

$(MODEL_BUILD)/%.m: $(MODEL_SRC)/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only if the verifier says so in its own words, so a crash,
# a timeout or a missing tool fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1; status=$$?; \
	echo "model: $* finished with status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  sed -n '/error trace/,/End of the error trace/p' $@.run | grep -E 'fired|failed|violated|Assertion' | tail -40; \
	  tail -5 $@.run; \
	  echo "model: $* FAILED, full output in $@.run"; \
	  exit 1; \
	fi
	@mv $@.run $@
	@grep -E 'states, .* rules fired' $@

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.m) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
