# ----------------------------------------------------------------------------
# model.mk  Murphi models of the queue protocol, run outside CI
# ----------------------------------------------------------------------------

MODEL_DIR     := build/model
MODEL_SRC     := model/murphi
MODEL_NAMES   := queue_messages qstate_pipeline
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
RUMUR         ?= rumur
MODEL_RUMUR   := $(RUMUR) --pack-state off --deadlock-detection stuttering

# Each wrong rule below must make its model fail with the given message. The
# mutants run on one thread so that the first error found is always the same.
# Fields: model, name, expected message, sed expression.
define MODEL_MUTANTS
queue_messages|commit_on_place_only|out-of-range value into packets|s/if !report_msg.ok | evict_spoiled then/if !report_msg.ok then/
queue_messages|commit_one_place_behind|commit into a closed block|s/return at >= 2;/return at >= 1;/
queue_messages|evict_behind_dropped_blocks|block owned by exactly one place|s/!evict_busy & !external_dead & at >= 0/!evict_busy \& at >= 0/
queue_messages|data_before_answer|eviction data while a write is in flight|s/!aw_msg.valid & !answer_msg.valid/!aw_msg.valid/
queue_messages|restore_before_answer|commit into a closed block|s/rail & restore_msg.valid & !answer_msg.valid/rail \& restore_msg.valid/
queue_messages|read_without_space|cell out of order|s/partition = PART_FREE & !ar_msg.valid/partition != PART_RESERVED \& !ar_msg.valid/
queue_messages|order_taken_while_isolated|liveness property "queue drains" violated|s/order.evict_ok & rail & /order.evict_ok \& /
queue_messages|abort_keeps_mark|failed mark only on a block in use|s/^    block_failed\[restore_block\] := false;$$//
queue_messages|mark_tested_before_header_answer|dropped packet sent whole|s/^  !(exists b : BlockId do header_due\[b\] end)$$/  true/
queue_messages|header_read_trusted|dropped packet sent whole|s/^  FailRestore();$$/  restore_tested := true;/
qstate_pipeline|commit_without_head_check|segment and block owned by exactly one place|s/in_place := !merge & evict.block_holes = 0 & evict.victim_offset >= 2;/in_place := !merge \& evict.block_holes = 0;/
qstate_pipeline|shift_beside_head_advance|segment and block owned by exactly one place|s/shift := shift_near & !advanced\[q\];/shift := shift_near;/
qstate_pipeline|shift_without_copy_update|every queue holds its cells in order|s/if evict.victim = (h + 2) % RING then qstate\[q\].second := written; end;//
qstate_pipeline|offset_not_following_head|segment and block owned by exactly one place|s/if advanced\[q\] & evict.victim_offset != 0 & !ordered then/if false then/
qstate_pipeline|tail_down_past_live_segment|segment and block owned by exactly one place|s/evict.victim_last := (evict.victim + 2) % RING/evict.victim_last := (evict.victim + 3) % RING/
qstate_pipeline|tail_down_without_closing_tail|segment and block owned by exactly one place|s/if e = q & closing then/if false then/
qstate_pipeline|victim_last_without_close_clear|segment and block owned by exactly one place|s/ & !(closing & e = q);/;/
qstate_pipeline|eligible_two_places_behind_holes|eligible victim abandoned with the head standing|s/return s.holes + 4;/return (s.externals = 0 ? RING + 4 : 2);/
endef
export MODEL_MUTANTS

.PHONY: model model-tool model-check model-mutants

model: model-check model-mutants

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: no C compiler $(MODEL_CC)"; exit 1; }

# ============================================================================
# Models, each to pass with its state count and run time
# ============================================================================

model-check: model-tool
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODEL_NAMES); do \
	  $(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c $(MODEL_SRC)/$$name.m \
	    > $(MODEL_DIR)/$$name.rumur.log 2>&1 || { echo "model $$name: rumur failed"; cat $(MODEL_DIR)/$$name.rumur.log; exit 1; }; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$$name.log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ -z "$$states" ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: FAILED (exit $$status after $$seconds s), see $(MODEL_DIR)/$$name.log"; \
	    grep -A 2 'error trace for' $(MODEL_DIR)/$$name.log | tail -n 1; \
	    grep 'violated\|not hit' $(MODEL_DIR)/$$name.log || true; \
	    exit 1; \
	  fi; \
	  echo "model $$name: $$states states, $$seconds s on $(MODEL_THREADS) threads"; \
	done

# ============================================================================
# Wrong rules, each to be caught
# ============================================================================

model-mutants: model-tool
	@mkdir -p $(MODEL_DIR)/mutants
	@printf '%s\n' "$$MODEL_MUTANTS" | while IFS='|' read -r model name expected expression; do \
	  [ -n "$$model" ] || continue; \
	  base=$(MODEL_DIR)/mutants/$${model}_$$name; \
	  sed -e "$$expression" $(MODEL_SRC)/$$model.m > $$base.m; \
	  if cmp -s $(MODEL_SRC)/$$model.m $$base.m; then echo "mutant $$name: no line of $$model.m matches"; exit 1; fi; \
	  $(MODEL_RUMUR) --threads 1 --output $$base.c $$base.m > $$base.rumur.log 2>&1 || { echo "mutant $$name: rumur failed"; exit 1; }; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF "$$expected" $$base.log; then \
	    echo "mutant $$model $$name: NOT CAUGHT (exit $$status), see $$base.log"; \
	    exit 1; \
	  fi; \
	  echo "mutant $$model $$name: caught, $$expected"; \
	done
