# ============================================================================
# model.mk  --  protocol model checks
# ============================================================================
# Every model runs at its checked sizes and must pass. Each design rule that a
# model states as a constant is also turned off in a copy, which must fail with
# the error named here, so that the checks are seen to catch a broken rule.
# The search runs on several threads, so where a broken rule leads to more
# than one error, each of them is named, since either may be found first.
# The copies whose traces are runs of the testbench search on one thread,
# so that the trace, the shortest one, is the same in every run.

MODEL_DIR     ?= build/protocol
MODEL_CHECK   := protocol/check_model.sh
MODEL_THREADS ?= 4
export MODEL_THREADS

.PHONY: model model-link model-pipeline model-liveness

model: model-link model-pipeline

# ----------------------------------------------------------------------------
# L2 link messages
# ----------------------------------------------------------------------------
model-link:
	$(MODEL_CHECK) protocol/link.m link_one_line $(MODEL_DIR) pass LINES=1
	$(MODEL_CHECK) protocol/link.m link_two_lines $(MODEL_DIR) pass META_LINES=0
	$(MODEL_CHECK) protocol/link.m link_no_wb_wait $(MODEL_DIR) \
	  "victim write-back of a line the block does not own" \
	  LINES=1 MISS_WAITS_FOR_WB_CREDIT=false
	$(MODEL_CHECK) protocol/link.m link_no_probe $(MODEL_DIR) \
	  "line valid in both caches|victim write-back of a line the block does not own" \
	  LINES=1 MISS_PROBES_OTHER_CACHE=false
	$(MODEL_CHECK) protocol/link.m link_early_binv $(MODEL_DIR) \
	  "back-invalidate for a line whose fill is still arriving" \
	  LINES=1 BINV_AFTER_LAST_CREDIT=false
	$(MODEL_CHECK) protocol/link.m link_wb_reordered $(MODEL_DIR) \
	  "other core granted a stale line" \
	  LINES=1 WB_SENT_IN_ORDER=false
	$(MODEL_CHECK) protocol/link.m link_credit_per_line $(MODEL_DIR) \
	  "fill credit does not match the oldest beat the L2 sent" \
	  META_LINES=0 FILL_CREDITS_IN_ORDER=false
	$(MODEL_CHECK) protocol/link.m link_request_ready $(MODEL_DIR) pass \
	  META_LINES=0 OTHER_LINES=0 FILL_CREDITS=2 READY_LAG=true L2_REQUEST_ROOM=1
	$(MODEL_CHECK) protocol/link.m link_ready_same_cycle $(MODEL_DIR) \
	  "request taken while the L2 has no room" \
	  META_LINES=0 OTHER_LINES=0 FILL_CREDITS=2 READY_LAG=true L2_REQUEST_ROOM=1 REQUEST_READY_AHEAD=false
	MODEL_THREADS=1 $(MODEL_CHECK) protocol/link.m link_no_binv_wait $(MODEL_DIR) \
	  "request presented for a line whose back-invalidate is not answered" \
	  LINES=1 MISS_WAITS_FOR_BINV=false
	MODEL_THREADS=1 $(MODEL_CHECK) protocol/link.m link_binv_load_edge $(MODEL_DIR) \
	  "request presented for a line whose back-invalidate is not answered" \
	  LINES=1 REQUEST_LOADS_AT_BINV_READY_LOW=false

# ----------------------------------------------------------------------------
# Store queue, waiting slot and miss entries by cycle
# ----------------------------------------------------------------------------
model-pipeline:
	$(MODEL_CHECK) protocol/pipeline.m pipeline_two_ways $(MODEL_DIR) pass CHECK_LIVENESS=false
	$(MODEL_CHECK) protocol/pipeline.m pipeline_one_way $(MODEL_DIR) pass WAYS=1
	$(MODEL_CHECK) protocol/pipeline.m pipeline_two_slots $(MODEL_DIR) pass \
	  WAYS=1 SLOTS=2 SHADOW_WRITES=false CHECK_LIVENESS=false
	$(MODEL_CHECK) protocol/pipeline.m pipeline_refetch_drop $(MODEL_DIR) \
	  "every store that a load has seen reaches the cache" \
	  WAYS=1 SLOTS=2 SHADOW_WRITES=false CHECK_LIVENESS=false REFETCH_FAILURE_KEEPS_ENTRY=false
	$(MODEL_CHECK) protocol/pipeline.m pipeline_no_check_wait $(MODEL_DIR) \
	  "load returned" LOAD_WAITS_FOR_CHECK=false
	$(MODEL_CHECK) protocol/pipeline.m pipeline_no_tail_mark $(MODEL_DIR) \
	  "load returned" TAIL_MARK=false
	$(MODEL_CHECK) protocol/pipeline.m pipeline_no_drain_block $(MODEL_DIR) \
	  "load returned" DRAIN_BLOCK=false
	$(MODEL_CHECK) protocol/pipeline.m pipeline_no_refetch $(MODEL_DIR) \
	  'invariant "' VICTIM_REFETCH=false
	$(MODEL_CHECK) protocol/pipeline.m pipeline_victim_in_drain $(MODEL_DIR) \
	  'invariant "' VICTIM_WAITS_FOR_DRAIN=false
	$(MODEL_CHECK) protocol/pipeline.m pipeline_lookup_misses_pick $(MODEL_DIR) \
	  'invariant "' STORE_LOOKUP_SEES_PICK=false
	$(MODEL_CHECK) protocol/pipeline.m pipeline_no_wb_wait $(MODEL_DIR) \
	  'invariant "' MISS_WAITS_FOR_WB_CREDIT=false

# ----------------------------------------------------------------------------
# Liveness at two ways and two slots
# ----------------------------------------------------------------------------
# Outside make model and CI: each run takes a quarter of an hour, most of it
# in the verifier's liveness pass, which runs on one thread.
model-liveness:
	MODEL_SECONDS=3600 $(MODEL_CHECK) protocol/pipeline.m pipeline_two_ways_liveness $(MODEL_DIR) pass
	MODEL_SECONDS=3600 $(MODEL_CHECK) protocol/pipeline.m pipeline_two_slots_liveness $(MODEL_DIR) pass \
	  WAYS=1 SLOTS=2 SHADOW_WRITES=false
