MODEL_DIR := $(or $(BUILD),build)/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_MAKEFILE := $(firstword $(MAKEFILE_LIST))

MODEL_PASSES := model-messages model-messages-direct model-rmw model-rmw-last-at-b2 model-rmw-direct model-rmw-direct-last-at-b2

MODEL_VARIANTS := \
  model-variant-rmw-no-time-k1 \
  model-variant-rmw-no-time-k2 \
  model-variant-rmw-no-state-k3 \
  model-variant-rmw-no-state-k4 \
  model-variant-rmw-no-tokens-k1 \
  model-variant-rmw-no-tokens-k2 \
  model-variant-rmw-oldest-first \
  model-variant-rmw-sram-not-frozen \
  model-variant-rmw-direct-config-write \
  model-variant-rmw-no-time-k2-packets \
  model-variant-rmw-no-state-k3-packets \
  model-variant-rmw-no-state-k4-packets \
  model-variant-rmw-no-tokens-k2-packets \
  model-variant-rmw-last-at-b2-no-time-k1 \
  model-variant-rmw-last-at-b2-no-time-k2 \
  model-variant-rmw-direct-as-specified \
  model-variant-rmw-superseded-written \
  model-variant-rmw-superseded-source \
  model-variant-rmw-no-rebase \
  model-variant-rmw-rebase-keeps-tokens \
  model-variant-rmw-no-replay \
  model-variant-rmw-direct-read-memory \
  model-variant-rmw-no-cancel \
  model-variant-messages-config-at-context-offset \
  model-variant-messages-unequal-paths \
  model-variant-messages-late-bank-advance \
  model-variant-messages-start-on-egress-request \
  model-variant-messages-hold-clears-first-stage \
  model-variant-messages-no-cancel \
  model-variant-messages-direct-on-plane

.PHONY: model model-variants model-tool $(MODEL_PASSES) $(MODEL_VARIANTS)

# one verifier at a time, so that the thread count holds under make -j
model:
	$(MAKE) --no-print-directory -j1 -f $(MODEL_MAKEFILE) $(MODEL_PASSES) model-variants

model-variants: $(MODEL_VARIANTS)

model-tool:
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }

# build and run one verifier: name, source, constants set false, threads
define model_verifier
	@mkdir -p $(MODEL_DIR)
	cp $(2) $(MODEL_DIR)/$(1).m
	@for name in $(3); do \
	  sed -i "s/^  $$name: true;/  $$name: false;/" $(MODEL_DIR)/$(1).m; \
	  grep -q "^  $$name: false;" $(MODEL_DIR)/$(1).m || { echo "$(1): no switch $$name in $(2)"; exit 1; }; \
	done
	rumur --quiet --colour off --threads $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(MODEL_DIR)/$(1).status; \
	echo $$(( $$(date +%s) - start )) > $(MODEL_DIR)/$(1).seconds
endef

# the documented design must pass, every cover reached
define model_pass
	$(call model_verifier,$(1),$(2),$(3),$(MODEL_THREADS))
	@status=$$(cat $(MODEL_DIR)/$(1).status); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*//' || true); \
	if [ "$$status" != 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	  grep -A 2 'error trace for' $(MODEL_DIR)/$(1).log || true; \
	  grep 'not hit' $(MODEL_DIR)/$(1).log || true; \
	  echo "$(1): FAIL, exit $$status after $$(cat $(MODEL_DIR)/$(1).seconds) s, log in $(MODEL_DIR)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "$(1): PASS, $$states ($$(cat $(MODEL_DIR)/$(1).seconds) s)"
endef

# a design with one switch off must fail on the named property; one thread
# keeps the search breadth-first, so the trace is a shortest one
define model_counterexample
	$(call model_verifier,$(1),$(2),$(3),1)
	@status=$$(cat $(MODEL_DIR)/$(1).status); \
	if [ "$$status" = 0 ] || [ "$$status" = 124 ] || ! grep -qF '$(4)' $(MODEL_DIR)/$(1).log; then \
	  grep -A 2 'error trace for' $(MODEL_DIR)/$(1).log || true; \
	  echo "$(1): FAIL, expected a counterexample to \"$(4)\", exit $$status, log in $(MODEL_DIR)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "$(1): counterexample to \"$(4)\" as expected, trace in $(MODEL_DIR)/$(1).log"
endef

model-messages: model-tool
	$(call model_pass,messages,model/policer_messages.m,DIRECT_ACCESSES)

model-rmw: model-tool
	$(call model_pass,rmw,model/policer_rmw.m,DIRECT_ACCESSES)

model-rmw-last-at-b2: model-tool
	$(call model_pass,rmw-last-at-b2,model/policer_rmw.m,LAST_AT_B1 DIRECT_ACCESSES)

model-variant-rmw-no-time-k1: model-tool
	$(call model_counterexample,rmw-no-time-k1,model/policer_rmw.m,BYPASS_TIME_K1 DIRECT_ACCESSES,verdict differs from the reference)

model-variant-rmw-no-time-k2: model-tool
	$(call model_counterexample,rmw-no-time-k2,model/policer_rmw.m,BYPASS_TIME_K2 DIRECT_ACCESSES,configuration read differs from the reference)

model-variant-rmw-no-state-k3: model-tool
	$(call model_counterexample,rmw-no-state-k3,model/policer_rmw.m,BYPASS_STATE_K3 DIRECT_ACCESSES,verdict differs from the reference)

model-variant-rmw-no-state-k4: model-tool
	$(call model_counterexample,rmw-no-state-k4,model/policer_rmw.m,BYPASS_STATE_K4 DIRECT_ACCESSES,configuration read differs from the reference)

model-variant-rmw-no-tokens-k1: model-tool
	$(call model_counterexample,rmw-no-tokens-k1,model/policer_rmw.m,BYPASS_TOKENS_K1 DIRECT_ACCESSES,bucket state differs from the reference)

model-variant-rmw-no-tokens-k2: model-tool
	$(call model_counterexample,rmw-no-tokens-k2,model/policer_rmw.m,BYPASS_TOKENS_K2 DIRECT_ACCESSES,configuration read differs from the reference)

model-variant-rmw-oldest-first: model-tool
	$(call model_counterexample,rmw-oldest-first,model/policer_rmw.m,NEWEST_FIRST DIRECT_ACCESSES,verdict differs from the reference)

# packets alone, because the search with configuration accesses takes nearly
# the whole time limit for a trace no shorter
model-variant-rmw-sram-not-frozen: model-tool
	$(call model_counterexample,rmw-sram-not-frozen,model/policer_rmw.m,FREEZE_STOPS_SRAM CONFIG_ACCESSES DIRECT_ACCESSES,verdict differs from the reference)

model-variant-rmw-direct-config-write: model-tool
	$(call model_counterexample,rmw-direct-config-write,model/policer_rmw.m,CONFIG_IN_PIPELINE DIRECT_ACCESSES,two writes to the bucket memory in one cycle)

model-variant-rmw-no-time-k2-packets: model-tool
	$(call model_counterexample,rmw-no-time-k2-packets,model/policer_rmw.m,BYPASS_TIME_K2 CONFIG_ACCESSES DIRECT_ACCESSES,verdict differs from the reference)

model-variant-rmw-no-state-k3-packets: model-tool
	$(call model_counterexample,rmw-no-state-k3-packets,model/policer_rmw.m,BYPASS_STATE_K3 CONFIG_ACCESSES DIRECT_ACCESSES,verdict differs from the reference)

model-variant-rmw-no-state-k4-packets: model-tool
	$(call model_counterexample,rmw-no-state-k4-packets,model/policer_rmw.m,BYPASS_STATE_K4 CONFIG_ACCESSES DIRECT_ACCESSES,verdict differs from the reference)

model-variant-rmw-no-tokens-k2-packets: model-tool
	$(call model_counterexample,rmw-no-tokens-k2-packets,model/policer_rmw.m,BYPASS_TOKENS_K2 CONFIG_ACCESSES DIRECT_ACCESSES,bucket state differs from the reference)

model-variant-rmw-last-at-b2-no-time-k1: model-tool
	$(call model_counterexample,rmw-last-at-b2-no-time-k1,model/policer_rmw.m,LAST_AT_B1 BYPASS_TIME_K1 DIRECT_ACCESSES,verdict differs from the reference)

model-variant-rmw-last-at-b2-no-time-k2: model-tool
	$(call model_counterexample,rmw-last-at-b2-no-time-k2,model/policer_rmw.m,LAST_AT_B1 BYPASS_TIME_K2 DIRECT_ACCESSES,configuration read differs from the reference)

model-variant-messages-config-at-context-offset: model-tool
	$(call model_counterexample,messages-config-at-context-offset,model/policer_messages.m,CONFIG_AT_POLICER_OFFSET DIRECT_ACCESSES,at most one request on the policer plane)

model-variant-messages-unequal-paths: model-tool
	$(call model_counterexample,messages-unequal-paths,model/policer_messages.m,EQUAL_PATHS DIRECT_ACCESSES,at most one request on the policer plane)

model-variant-messages-late-bank-advance: model-tool
	$(call model_counterexample,messages-late-bank-advance,model/policer_messages.m,COMMON_ADVANCE DIRECT_ACCESSES,verdict that the lane does not expect)

# direct accesses in the smaller bank, since the full one takes far longer
# than the time limit
model-rmw-direct: model-tool
	$(call model_pass,rmw-direct,model/policer_rmw.m,FULL_SIZE)

model-rmw-direct-last-at-b2: model-tool
	$(call model_pass,rmw-direct-last-at-b2,model/policer_rmw.m,FULL_SIZE LAST_AT_B1)

model-variant-rmw-direct-as-specified: model-tool
	$(call model_counterexample,rmw-direct-as-specified,model/policer_rmw.m,FULL_SIZE MATCH_AT_B2_ENTRY,verdict differs from the reference)

model-variant-rmw-superseded-written: model-tool
	$(call model_counterexample,rmw-superseded-written,model/policer_rmw.m,FULL_SIZE SUPERSEDED_NOT_WRITTEN,memory equals the reference when the pipeline is empty)

model-variant-rmw-superseded-source: model-tool
	$(call model_counterexample,rmw-superseded-source,model/policer_rmw.m,FULL_SIZE SUPERSEDED_NOT_SOURCE,verdict differs from the reference)

model-variant-rmw-no-rebase: model-tool
	$(call model_counterexample,rmw-no-rebase,model/policer_rmw.m,FULL_SIZE REBASE_B1,verdict differs from the reference)

# the clearing matters only where the token matches are taken at their use
model-variant-rmw-rebase-keeps-tokens: model-tool
	$(call model_counterexample,rmw-rebase-keeps-tokens,model/policer_rmw.m,FULL_SIZE MATCH_AT_B2_ENTRY REBASE_CLEARS_TOKENS,verdict differs from the reference)

model-variant-rmw-no-replay: model-tool
	$(call model_counterexample,rmw-no-replay,model/policer_rmw.m,FULL_SIZE REPLAY_B1_READ,verdict differs from the reference)

model-variant-rmw-direct-read-memory: model-tool
	$(call model_counterexample,rmw-direct-read-memory,model/policer_rmw.m,FULL_SIZE DIRECT_READ_FROM_B4,direct read differs from the reference)

model-variant-rmw-no-cancel: model-tool
	$(call model_counterexample,rmw-no-cancel,model/policer_rmw.m,FULL_SIZE CANCEL_CAUGHT_CONFIG,read data that the controller does not expect)

# one time value, because two take longer than the time limit
model-messages-direct: model-tool
	$(call model_pass,messages-direct,model/policer_messages.m,FULL_SIZE)

model-variant-messages-start-on-egress-request: model-tool
	$(call model_counterexample,messages-start-on-egress-request,model/policer_messages.m,FULL_SIZE START_WHEN_FROZEN,memory command caught by a freeze waits for its slot)

model-variant-messages-hold-clears-first-stage: model-tool
	$(call model_counterexample,messages-hold-clears-first-stage,model/policer_messages.m,FULL_SIZE HOLD_CLEARS_TREE,the bank advances during a direct access)

model-variant-messages-no-cancel: model-tool
	$(call model_counterexample,messages-no-cancel,model/policer_messages.m,FULL_SIZE CANCEL_CAUGHT_SLOT,read data that the controller does not expect)

model-variant-messages-direct-on-plane: model-tool
	$(call model_counterexample,messages-direct-on-plane,model/policer_messages.m,FULL_SIZE DIRECT_BYPASSES_PLANE,at most one request on the policer plane)

