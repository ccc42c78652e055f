# ============================================================================
# drain.mk
# Cycle model check of admission and compaction
# ============================================================================

DRAIN_DIR ?= build/control/drain

.PHONY: drain-check

# The specified rule must pass and the planted rule must fail.
drain-check:
	mkdir -p $(DRAIN_DIR)
	python3 tests/unit/drain/check_drain.py --rule specified > $(DRAIN_DIR)/specified.log 2>&1 \
	  || { cat $(DRAIN_DIR)/specified.log; exit 1; }
	cat $(DRAIN_DIR)/specified.log
	if python3 tests/unit/drain/check_drain.py --rule planted --pairs 500 --seeds 2 > $(DRAIN_DIR)/planted.log 2>&1; then \
	  cat $(DRAIN_DIR)/planted.log; echo "drain check: the planted rule passed"; exit 1; \
	fi
	grep FAIL $(DRAIN_DIR)/planted.log | head -n 3
