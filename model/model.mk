MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_CFLAGS = -O2 -mcx16

.PHONY: model model-faults

model: $(MODEL_DIR)/protocol.pass $(MODEL_DIR)/pipeline.pass $(MODEL_DIR)/pipeline_loose.pass $(MODEL_DIR)/pipeline_latency.pass \
  $(MODEL_DIR)/burst_limit.pass

# a looser cpl_ready, one parked lane per bank allowed, which needs all three ordering rules
MODEL_LOOSE = -e 's/^  READY_LIMIT: 0;/  READY_LIMIT: 1;/' -e 's/^  HOLD_DEPTH: 3;/  HOLD_DEPTH: 4;/'

$(MODEL_DIR)/protocol.m: model/protocol.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/pipeline.m: model/pipeline.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/burst_limit.m: model/burst_limit.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

# the latency probe runs without the other queues' bank traffic, which it does not need
$(MODEL_DIR)/pipeline_latency.m: model/pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  OTHERS: true;/  OTHERS: false;/' -e 's/^  PROBE: false;/  PROBE: true;/' $< > $@

$(MODEL_DIR)/pipeline_loose.m: model/pipeline.m
	mkdir -p $(MODEL_DIR)
	sed $(MODEL_LOOSE) $< > $@

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_DIR)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep 'states, ' $(MODEL_DIR)/$*.log | tee $@

# each rule the design depends on, turned off, must give a counterexample with its own message
# A fault runs on one thread, so that its first counterexample is a shortest one, unless it is a
# liveness fault, which is reported only after the whole state space has been searched.
define model_fault
model-faults: $(MODEL_DIR)/fault_$(2).pass
$(MODEL_DIR)/fault_$(2).pass: model/$(1).m
	mkdir -p $(MODEL_DIR)
	sed $(3) $$< > $(MODEL_DIR)/fault_$(2).m
	rumur --threads $(or $(5),1) --deadlock-detection stuck --output $(MODEL_DIR)/fault_$(2).c $(MODEL_DIR)/fault_$(2).m
	$$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/fault_$(2) $(MODEL_DIR)/fault_$(2).c -lpthread
	! timeout $(MODEL_SECONDS) $(MODEL_DIR)/fault_$(2) > $(MODEL_DIR)/fault_$(2).log 2>&1
	grep -q '$(4)' $(MODEL_DIR)/fault_$(2).log
	grep -m 1 '$(4)' $(MODEL_DIR)/fault_$(2).log | tee $$@
endef

$(eval $(call model_fault,protocol,retire_on_error,-e 's/^  RETIRE_ON_LAST_ONLY: true;/  RETIRE_ON_LAST_ONLY: false;/',beat for a tag with no read outstanding))
$(eval $(call model_fault,protocol,drain_early,-e 's/^  DRAIN_WAITS_FOR_HEAD: true;/  DRAIN_WAITS_FOR_HEAD: false;/',queue drained while the scheduler holds its descriptors))
$(eval $(call model_fault,protocol,no_lane_mask,-e 's/^  MASK_LANES: true;/  MASK_LANES: false;/',lane lands in a slot that its read does not own))
$(eval $(call model_fault,protocol,count_early,-e 's/^  COUNT_AFTER_EARLIER: true;/  COUNT_AFTER_EARLIER: false;/',valid descriptors sit at the read pointer))
$(eval $(call model_fault,protocol,pending_per_tag,-e 's/^  PENDING_PER_QUEUE: true;/  PENDING_PER_QUEUE: false;/',valid descriptors sit at the read pointer))
$(eval $(call model_fault,pipeline,drain_newest_first,$(MODEL_LOOSE) -e 's/^  DRAIN_IN_ORDER: true;/  DRAIN_IN_ORDER: false;/',lane lands over a descriptor not yet read))
$(eval $(call model_fault,pipeline,new_lane_first,$(MODEL_LOOSE) -e 's/^  PARK_BEHIND_PARKED: true;/  PARK_BEHIND_PARKED: false;/',lane lands over a descriptor not yet read))
$(eval $(call model_fault,pipeline,bypass_oldest,$(MODEL_LOOSE) -e 's/^  BYPASS_NEWEST: true;/  BYPASS_NEWEST: false;/',bypass takes a lane already read))
$(eval $(call model_fault,pipeline,holding_two,-e 's/^  HOLD_DEPTH: 3;/  HOLD_DEPTH: 2;/',holding buffer overflows))
$(eval $(call model_fault,pipeline,count_one_edge,-e 's/^  OTHERS: true;/  OTHERS: false;/' -e 's/^  PROBE: false;/  PROBE: true;/' -e 's/^  COUNT_AGE: 2;/  COUNT_AGE: 1;/',descriptor not counted within the bound))
$(eval $(call model_fault,burst_limit,no_sit_out,-e 's/^  SIT_OUT_GRANTED: true;/  SIT_OUT_GRANTED: false;/',read request fetches past the tail))
$(eval $(call model_fault,burst_limit,short_sit_out,-e 's/^  SIT_OUT_REFRESHED: true;/  SIT_OUT_REFRESHED: false;/',read request fetches past the tail))
$(eval $(call model_fault,burst_limit,refresh_late,-e 's/^  REFRESH_STAGES: 1;/  REFRESH_STAGES: 2;/',read request fetches past the tail))
$(eval $(call model_fault,burst_limit,grant_before_slot,-e 's/^  NO_GRANT_BEFORE_SLOT: true;/  NO_GRANT_BEFORE_SLOT: false;/',access slot meets the refresh of a grant))
$(eval $(call model_fault,burst_limit,grant_in_slot,-e 's/^  NO_GRANT_IN_SLOT: true;/  NO_GRANT_IN_SLOT: false;/',liveness property "posted descriptors are fetched" violated,$(MODEL_THREADS)))
$(eval $(call model_fault,burst_limit,no_wrap_limit,-e 's/^  WRAP_LIMIT: true;/  WRAP_LIMIT: false;/',read request crosses the wrap of the ring))
$(eval $(call model_fault,burst_limit,burst_over_free,-e 's/^  FREE_LIMIT: true;/  FREE_LIMIT: false;/',read request reserves a slot that is not free))
$(eval $(call model_fault,burst_limit,consume_lost_at_grant,-e 's/^  GRANT_KEEPS_CONSUME: true;/  GRANT_KEEPS_CONSUME: false;/',free slots follow the pointers))
