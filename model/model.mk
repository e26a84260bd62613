# Protocol models

MODEL_BUILD := build/model
MODEL_RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_RUMUR_FLAGS := --quiet --threads $(MODEL_THREADS) --colour off --pack-state off --deadlock-detection off

# Generate and compile one variant: $(1) name, $(2) source, $(3) sed edit of its constants
define model_build
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $(1): generating the checker"
	@sed -e '$(3)' $(2) > $(MODEL_BUILD)/$(1).m
	@$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# Run one variant that must pass
define model_run
	$(call model_build,$(1),$(2),$(3))
	@echo "model: $(1): checking (limit $(MODEL_TIME_LIMIT) s)"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
		status=$$?; \
		grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*/model: $(1): /'; \
		if [ $$status -eq 124 ]; then echo "model: $(1): FAIL, did not finish"; exit 1; fi; \
		if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
			grep -A 3 'error trace for the error' $(MODEL_BUILD)/$(1).log | sed 's/^/model: $(1): /'; \
			grep -E 'cover ".*" not hit' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/model: $(1): /'; \
			echo "model: $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
		fi; \
		echo "model: $(1): PASS"
endef

# Run one seeded fault, which must be reported with a message matching $(4)
define model_fault
	$(call model_build,$(1),$(2),$(3))
	@echo "model: $(1): expecting an error matching '$(4)'"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
		if grep -A 2 'error trace for the error' $(MODEL_BUILD)/$(1).log | grep -q -E '$(4)'; then \
			grep -A 2 'error trace for the error' $(MODEL_BUILD)/$(1).log | sed 's/^/model: $(1): /'; \
			echo "model: $(1): PASS, the fault was found"; \
		else \
			echo "model: $(1): FAIL, the fault went unseen, see $(MODEL_BUILD)/$(1).log"; exit 1; \
		fi
endef

MODEL_SAME_SET := s/^  LAYOUT: .*/  LAYOUT: 0;/
MODEL_SAME_TAG := s/^  LAYOUT: .*/  LAYOUT: 2;/
MODEL_PLAIN_STORES := s/^  STORE_PROTECT: .*/  STORE_PROTECT: 0;/
MODEL_PROTECTED_STORES := s/^  STORE_PROTECT: .*/  STORE_PROTECT: 1;/
MODEL_TWO_SLOTS := s/^  SLOTS: .*/  SLOTS: 2;/; s/^  ADDRESSES: .*/  ADDRESSES: 1;/; s/^  RUN_OPERATIONS: .*/  RUN_OPERATIONS: 4;/
MODEL_REUSE_COVERS := s/^  REUSE_COVERS: .*/  REUSE_COVERS: true;/

.PHONY: model model-messages model-pipeline-same-set model-pipeline-same-tag
.PHONY: model-pipeline-same-set-protected model-pipeline-same-tag-protected model-pipeline-two-slots
.PHONY: model-fault

model: model-messages model-pipeline-same-set model-pipeline-same-tag \
	model-pipeline-same-set-protected model-pipeline-same-tag-protected model-pipeline-two-slots

model-messages:
	$(call model_run,messages,model/messages.m,)

model-pipeline-same-set:
	$(call model_run,pipeline_same_set,model/pipeline.m,$(MODEL_SAME_SET); $(MODEL_PLAIN_STORES))

model-pipeline-same-tag:
	$(call model_run,pipeline_same_tag,model/pipeline.m,$(MODEL_SAME_TAG); $(MODEL_PLAIN_STORES))

model-pipeline-same-set-protected:
	$(call model_run,pipeline_same_set_protected,model/pipeline.m,$(MODEL_SAME_SET); $(MODEL_PROTECTED_STORES))

model-pipeline-same-tag-protected:
	$(call model_run,pipeline_same_tag_protected,model/pipeline.m,$(MODEL_SAME_TAG); $(MODEL_PROTECTED_STORES))

# Both store kinds, with the covers of a full buffer and of slot reuse
model-pipeline-two-slots:
	$(call model_run,pipeline_two_slots,model/pipeline.m,$(MODEL_TWO_SLOTS); $(MODEL_REUSE_COVERS))
	@grep -E 'cover ".*" hit' $(MODEL_BUILD)/pipeline_two_slots.log | sed 's/^[[:space:]]*/model: pipeline_two_slots: /'

# Seeded faults: release at the handshake, a commit that also commits the next
# region, covering and ALIAS across the region boundary, the commit pointer
# past the next region's first slot, the store in M3 dropped from the range,
# the youngest store picked by slot number, and a full buffer without a trap
model-fault:
	$(call model_fault,messages_release_at_handshake,model/messages.m,s/^  RELEASE_DELAY: .*/  RELEASE_DELAY: 0;/,stale bytes)
	$(call model_fault,pipeline_release_at_handshake,model/pipeline.m,s/^  RELEASE_DELAY: .*/  RELEASE_DELAY: 0;/; $(MODEL_PLAIN_STORES),wrong bytes)
	$(call model_fault,messages_commit_next_region,model/messages.m,s/^  FAULT: .*/  FAULT: 1;/,committed stores are neither lost)
	$(call model_fault,pipeline_cover_across_regions,model/pipeline.m,s/^  FAULT: .*/  FAULT: 2;/; $(MODEL_PROTECTED_STORES),another region|protected load of its region)
	$(call model_fault,pipeline_commit_to_tail,model/pipeline.m,s/^  FAULT: .*/  FAULT: 4;/; $(MODEL_PLAIN_STORES),commits a next-region store)
	$(call model_fault,pipeline_late_first_slot,model/pipeline.m,s/^  FAULT: .*/  FAULT: 5;/; $(MODEL_PLAIN_STORES),commits a next-region store|from the recorded slot)
	$(call model_fault,pipeline_drop_store_in_m3,model/pipeline.m,s/^  FAULT: .*/  FAULT: 6;/; $(MODEL_PLAIN_STORES),wrong bytes)
	$(call model_fault,pipeline_age_by_slot_number,model/pipeline.m,s/^  FAULT: .*/  FAULT: 7;/; $(MODEL_TWO_SLOTS); $(MODEL_PLAIN_STORES),wrong bytes)
	$(call model_fault,pipeline_full_without_trap,model/pipeline.m,s/^  FAULT: .*/  FAULT: 8;/; $(MODEL_TWO_SLOTS); $(MODEL_PLAIN_STORES),committed stores reach the L1|wrong bytes)
