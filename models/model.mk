MODEL_DIR := build/model
MODEL_TIME := 300

.PHONY: model model-faults

# $(1) run name, $(2) source, $(3) verifier threads
model_verify = \
	rumur --threads $(3) --output $(MODEL_DIR)/$(1).c $(2) && \
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread && \
	{ timeout $(MODEL_TIME) $(MODEL_DIR)/$(1) >$(MODEL_DIR)/$(1).log 2>&1; echo $$? >$(MODEL_DIR)/$(1).rc; }

model_pass = \
	test "$$(cat $(MODEL_DIR)/$(1).rc)" = 0 && \
	grep -q "No error found" $(MODEL_DIR)/$(1).log && \
	grep -A2 "^State Space Explored" $(MODEL_DIR)/$(1).log | grep states | sed 's/^[[:space:]]*/$(1): /' || \
	{ echo "$(1): FAILED (exit $$(cat $(MODEL_DIR)/$(1).rc), see $(MODEL_DIR)/$(1).log)"; exit 1; }

# a fault passes only when the verifier stops on a counterexample, not on a time-out
model_fail = \
	test "$$(cat $(MODEL_DIR)/$(1).rc)" = 1 && \
	grep -q "The following is the error trace" $(MODEL_DIR)/$(1).log && \
	sed -n '/error trace for/,/End of the error trace/p' $(MODEL_DIR)/$(1).log | \
	grep -v 'Undefined' >$(MODEL_DIR)/$(1).trace && \
	echo "$(1): fails as expected: $$(sed -n '3p' $(MODEL_DIR)/$(1).trace | sed 's/^[[:space:]]*//')" || \
	{ echo "$(1): NOT CAUGHT (exit $$(cat $(MODEL_DIR)/$(1).rc), see $(MODEL_DIR)/$(1).log)"; exit 1; }

# $(1) run name, $(2) source, $(3) sed script
model_mutate = \
	sed '$(3)' $(2) >$(MODEL_DIR)/$(1).m && \
	! cmp -s $(2) $(MODEL_DIR)/$(1).m || \
	{ echo "$(1): edit did not apply to $(2)"; exit 1; }

model:
	mkdir -p $(MODEL_DIR)
	$(call model_verify,messages,models/slc_messages.m,2)
	$(call model_pass,messages)
	$(call model_verify,pipeline,models/slc_pipeline.m,2)
	$(call model_pass,pipeline)
	$(call model_mutate,pipeline-offer,models/slc_pipeline.m,s/OFFER_EVERY_CYCLE: false;/OFFER_EVERY_CYCLE: true;/)
	$(call model_verify,pipeline-offer,$(MODEL_DIR)/pipeline-offer.m,2)
	$(call model_pass,pipeline-offer)

# retire counts only cycles in which the pipeline advances
fault_retire := s/^      if tracker\[i\]\.left = 1 then/      if stall then\n      elsif tracker[i].left = 1 then/
# a record entering in the broadcast cycle keeps its hold bit for the broadcasting entry
fault_clear := /^      entering\.hold\[tag\] := false;/d
# a record matching an entry in install or retire waits for a broadcast
fault_merge := s/^      if Pending(match) then/      if tracker[match].state != FREE then/
# the fill responder keeps its outstanding responses through rst_n
fault_reset := s/RESPONDER_RESET: true;/RESPONDER_RESET: false;/
# invalidate clears the valid bits once stages A to M are empty, ignoring the tracker
fault_invalidate := s/^  invalidating & piped = 0 & forall i: index do tracker\[i\]\.state = FREE endforall/  invalidating \& piped = 0/
# records behind a tracker-full stall do not read again
fault_reread := /^rule "read again"/,/^end;/ s/^  p > 0 & p < piped & pipe\[p\]\.read & HeadStalled()/  false/

model-faults:
	mkdir -p $(MODEL_DIR)
	$(call model_mutate,pipeline-retire,models/slc_pipeline.m,$(fault_retire))
	$(call model_verify,pipeline-retire,$(MODEL_DIR)/pipeline-retire.m,1)
	$(call model_fail,pipeline-retire)
	$(call model_mutate,pipeline-clear,models/slc_pipeline.m,$(fault_clear))
	$(call model_verify,pipeline-clear,$(MODEL_DIR)/pipeline-clear.m,1)
	$(call model_fail,pipeline-clear)
	$(call model_mutate,pipeline-merge,models/slc_pipeline.m,$(fault_merge))
	$(call model_verify,pipeline-merge,$(MODEL_DIR)/pipeline-merge.m,1)
	$(call model_fail,pipeline-merge)
	$(call model_mutate,messages-reset,models/slc_messages.m,$(fault_reset))
	$(call model_verify,messages-reset,$(MODEL_DIR)/messages-reset.m,1)
	$(call model_fail,messages-reset)
	$(call model_mutate,messages-invalidate,models/slc_messages.m,$(fault_invalidate))
	$(call model_verify,messages-invalidate,$(MODEL_DIR)/messages-invalidate.m,1)
	$(call model_fail,messages-invalidate)
	$(call model_mutate,messages-reread,models/slc_messages.m,$(fault_reread))
	$(call model_verify,messages-reread,$(MODEL_DIR)/messages-reread.m,1)
	$(call model_fail,messages-reread)
