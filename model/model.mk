# Protocol models

MODEL_BUILD := build/model
MODEL_RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# Run one model variant: $(1) name, $(2) source, $(3) sed edit of its constants
define model_run
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $(1): generating the checker"
	@sed -e '$(3)' $(2) > $(MODEL_BUILD)/$(1).m
	@$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --colour off --pack-state off --deadlock-detection off \
		--output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1): checking (limit $(MODEL_TIME_LIMIT) s)"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
		status=$$?; \
		grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*/model: $(1): /'; \
		if [ $$status -eq 124 ]; then echo "model: $(1): FAIL, did not finish"; exit 1; fi; \
		if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
			grep -A 3 'error trace for the error' $(MODEL_BUILD)/$(1).log | sed 's/^/model: $(1): /'; \
			echo "model: $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
		fi; \
		echo "model: $(1): PASS"
endef

.PHONY: model model-messages model-pipeline-same-set model-pipeline-same-tag model-fault

model: model-messages model-pipeline-same-set model-pipeline-same-tag

model-messages:
	$(call model_run,messages,model/messages.m,)

model-pipeline-same-set:
	$(call model_run,pipeline_same_set,model/pipeline.m,s/^  LAYOUT: .*/  LAYOUT: 0;/)

model-pipeline-same-tag:
	$(call model_run,pipeline_same_tag,model/pipeline.m,s/^  LAYOUT: .*/  LAYOUT: 2;/)

# Release the entry at the handshake; both models must report wrong load bytes
model-fault:
	@mkdir -p $(MODEL_BUILD)
	@for name in messages pipeline; do \
		echo "model: $${name}_release_at_handshake: expecting a data error"; \
		sed -e 's/^  RELEASE_DELAY: .*/  RELEASE_DELAY: 0;/' model/$$name.m > $(MODEL_BUILD)/$${name}_fault.m; \
		$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --colour off --pack-state off --deadlock-detection off \
			--output $(MODEL_BUILD)/$${name}_fault.c $(MODEL_BUILD)/$${name}_fault.m || exit 1; \
		$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$${name}_fault $(MODEL_BUILD)/$${name}_fault.c -lpthread || exit 1; \
		timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$${name}_fault > $(MODEL_BUILD)/$${name}_fault.log 2>&1; \
		if grep -q -E 'stale bytes|wrong bytes' $(MODEL_BUILD)/$${name}_fault.log; then \
			grep -A 2 'error trace for the error' $(MODEL_BUILD)/$${name}_fault.log | sed "s/^/model: $${name}_fault: /"; \
			echo "model: $${name}_fault: PASS, the fault was found"; \
		else \
			echo "model: $${name}_fault: FAIL, the fault went unseen"; exit 1; \
		fi; \
	done
