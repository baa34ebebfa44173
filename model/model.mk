# Ordering models

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_CHECK := MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=4 bash model/check.sh
GUARD_MODEL := model/murphi/guard.m
BANK_MODEL := model/murphi/bank.m

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed" >&2; exit 1; }

	# Check the rules
	$(MODEL_CHECK) guard $(GUARD_MODEL) pass
	$(MODEL_CHECK) guard-progress $(GUARD_MODEL) pass TAGS=1 QUEUE=1 PASS=1 PROGRESS=true
	$(MODEL_CHECK) guard-reset $(GUARD_MODEL) pass TAGS=1 QUEUE=1 PASS=1 RESETS=true
	$(MODEL_CHECK) bank $(BANK_MODEL) pass

	# Break one rule at a time and expect its counterexample
	$(MODEL_CHECK) guard-wait-passed $(GUARD_MODEL) "stale fill on its way to a bank" WAIT_CHECKED=false
	$(MODEL_CHECK) guard-two-locals $(GUARD_MODEL) "stale fill on its way to a bank" LOCALS=2
	$(MODEL_CHECK) guard-no-count-stall $(GUARD_MODEL) "outstanding count overflow" COUNT_STALL=false
	$(MODEL_CHECK) guard-exact-drop $(GUARD_MODEL) "overlaps no earlier invalidation" EXACT_DROP=true
	$(MODEL_CHECK) guard-poison-until-free $(GUARD_MODEL) "miss came after every invalidation" POISON_COUNT=false
	$(MODEL_CHECK) guard-no-drain $(GUARD_MODEL) "result that read a removed entry" DRAIN=false
	$(MODEL_CHECK) bank-no-hold $(BANK_MODEL) "cached after the completion" HOLD_FILLS=false
	$(MODEL_CHECK) bank-short-wait $(BANK_MODEL) "result that read a removed entry" CPL_WAIT=3
	$(MODEL_CHECK) bank-no-force $(BANK_MODEL) "pass longer than the pace rule allows" FORCE_SLOTS=false
	$(MODEL_CHECK) bank-short-bound $(BANK_MODEL) "pass longer than the pace rule allows" BOUND=16
	$(MODEL_CHECK) bank-set-wins $(BANK_MODEL) pass CLEAR_WINS=false
