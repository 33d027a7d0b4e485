MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

# four runs need a fourth slot, and without made-up responses and with one write value they stay short
MODEL_FOUR_SLOTS := ENTRIES=4 VALUES=2 STALE_RESPONSES=0

.PHONY: model

# $(1) run name, $(2) model, $(3) constants to set as NAME=VALUE, $(4) expected error or empty
define model_run
	@echo "model $(1)"
	@cp protocol/$(2).m $(MODEL_BUILD)/$(1).m
	@$(foreach setting,$(3),sed -i 's/^  $(firstword $(subst =, ,$(setting))) : [0-9]*;/  $(subst =, : ,$(setting));/' $(MODEL_BUILD)/$(1).m && grep -q '^  $(subst =, : ,$(setting));' $(MODEL_BUILD)/$(1).m && ) true
	@rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@cd $(MODEL_BUILD) && status=0 && { timeout $(MODEL_TIMEOUT) ./$(1) > $(1).log 2>&1 || status=$$?; } && \
	  grep -E 'states, ' $(1).log | sed 's/^[[:space:]]*/  /' || true ; \
	  if [ $$status = 124 ]; then echo "  undecided after $(MODEL_TIMEOUT) s"; exit 1; fi ; \
	  $(if $(4),\
	    if [ $$status = 1 ] && grep -qF '$(strip $(4))' $(1).log; then echo "  fails as expected: $(strip $(4))"; \
	    else echo "  expected the error '$(strip $(4))' but the status is $$status (see $(MODEL_BUILD)/$(1).log)"; exit 1; fi,\
	    if [ $$status = 0 ] && grep -q 'No error found' $(1).log; then echo "  no error found"; \
	    else grep -A2 'error trace for' $(1).log | tail -n 1; echo "  status $$status (see $(MODEL_BUILD)/$(1).log)"; exit 1; fi)
endef

# the first three runs must pass, the third with an early read beside the pick's read, which
# the tag port's order and the direct completion's read stage check cover between them
# every later run takes one rule out again and must fail with the error given
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

	$(call model_run,messages,messages,,)
	$(call model_run,slice_pipeline,slice_pipeline,,)
	$(call model_run,slice_early_read_beside_pick,slice_pipeline,FAULT=14,)

	$(call model_run,messages_response_not_checked,messages,FAULT=1,media credit returned with none in use)
	$(call model_run,messages_waiting_from_allocation,messages,FAULT=2,media credit returned with none in use)
	$(call model_run,messages_no_slot_credits,messages,FAULT=3,request with no free slot)
	$(call model_run,messages_no_media_credits,messages,FAULT=4,media request beyond the credit limit)
	$(call model_run,slice_bypass_data_from_ingress,slice_pipeline,FAULT=1,write sent with the data of another request)
	$(call model_run,slice_bypass_past_popped,slice_pipeline,FAULT=2,media request register loaded twice)
	$(call model_run,slice_bypass_past_credit_limit,slice_pipeline,FAULT=3,media credits within the limit)
	$(call model_run,slice_bypass_into_full_output,slice_pipeline,FAULT=4,every slot has exactly one holder)
	$(call model_run,slice_pop_past_credit_limit,slice_pipeline,FAULT=5,media credits within the limit)
	$(call model_run,slice_pop_into_full_stage,slice_pipeline,FAULT=6 $(MODEL_FOUR_SLOTS),every slot has exactly one holder)
	$(call model_run,slice_descriptor_into_full_line,slice_pipeline,FAULT=7,every slot has exactly one holder)
	$(call model_run,slice_line_into_full_output,slice_pipeline,FAULT=8,every slot has exactly one holder)
	$(call model_run,slice_pop_ignores_port,slice_pipeline,FAULT=9,write data lost at the write buffer port)
	$(call model_run,slice_pop_checked_ahead_only,slice_pipeline,FAULT=10 $(MODEL_FOUR_SLOTS),write data lost at the write buffer port)
	$(call model_run,slice_write_hold_never_released,slice_pipeline,FAULT=11,deadlock)
	$(call model_run,slice_direct_without_early_read,slice_pipeline,FAULT=12,completion with the tag of another request)
	$(call model_run,slice_early_read_past_hold,slice_pipeline,FAULT=13,completion with the tag of another request)
	$(call model_run,slice_tag_port_to_early_read,slice_pipeline,FAULT=15,completion with the tag of another request)
	$(call model_run,slice_direct_past_read_stage,slice_pipeline,FAULT=16,completion register loaded twice)
	$(call model_run,slice_direct_past_full_output,slice_pipeline,FAULT=17,deadlock)
	$(call model_run,slice_direct_sets_ready,slice_pipeline,FAULT=18,every slot has exactly one holder)
	$(call model_run,slice_single_release_port,slice_pipeline,FAULT=19,every slot has exactly one holder)
	$(call model_run,slice_buffer_follows_response,slice_pipeline,FAULT=20,completion data lost at the completion buffer port)
	$(call model_run,slice_read_ignores_port,slice_pipeline,FAULT=21,completion data lost at the completion buffer port)
	$(call model_run,slice_read_into_full_stage,slice_pipeline,FAULT=22,deadlock)
	$(call model_run,slice_read_stage_into_full_output,slice_pipeline,FAULT=23,deadlock)
	$(call model_run,slice_pick_into_full_register,slice_pipeline,FAULT=24 $(MODEL_FOUR_SLOTS),every slot has exactly one holder)
	$(call model_run,slice_free_at_pick,slice_pipeline,FAULT=25 $(MODEL_FOUR_SLOTS),media request of the wrong request)
