# ============================================================================
# drain.mk
# Cycle model check of admission and compaction
# ============================================================================

DRAIN_DIR    ?= build/control/drain-3
DRAIN_JOBS   ?= 4
DRAIN_CHECK  := python3 tests/unit/drain/check_drain.py --jobs $(DRAIN_JOBS)
DRAIN_PLANTS := transfer-pins depth-7 no-floor third-row capture-drain no-sure-pairs no-release

.PHONY: drain-check drain-search

# The specified rule must pass and each planted rule must fail.
drain-check:
	mkdir -p $(DRAIN_DIR)
	$(DRAIN_CHECK) --rule specified --pairs 4096 --random 20000 > $(DRAIN_DIR)/specified.log 2>&1 \
	  || { cat $(DRAIN_DIR)/specified.log; exit 1; }
	cat $(DRAIN_DIR)/specified.log
	for rule in $(DRAIN_PLANTS); do \
	  if $(DRAIN_CHECK) --rule $$rule --pairs 4096 --random 20000 --first > $(DRAIN_DIR)/$$rule.log 2>&1; then \
	    cat $(DRAIN_DIR)/$$rule.log; echo "drain check: the planted rule $$rule passed"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(DRAIN_DIR)/$$rule.log || { cat $(DRAIN_DIR)/$$rule.log; exit 1; }; \
	  echo "planted rule $$rule: $$(grep -m 1 '^FAIL' $(DRAIN_DIR)/$$rule.log)"; \
	done

# Full searches at the built depth and one entry less, run outside CI. At
# QUEUE_DEPTH 7 an entry must be written into a full queue.
drain-search:
	mkdir -p $(DRAIN_DIR)
	for depth in 8 7; do \
	  $(DRAIN_CHECK) --depth $$depth --random 200000 --climb 200 --steps 400 > $(DRAIN_DIR)/search_$$depth.log 2>&1; \
	  echo "QUEUE_DEPTH $$depth: $$(tail -n 1 $(DRAIN_DIR)/search_$$depth.log)"; \
	done
	grep -q 'DRAIN PASS' $(DRAIN_DIR)/search_8.log
	grep -q 'written into the full queue' $(DRAIN_DIR)/search_7.log

# ----------------------------------------------------------------------------
# Replay of the top's trace through the model
# ----------------------------------------------------------------------------

REPLAY_RTL   := $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
REPLAY_CELLS := $(wildcard tests/xprop/*_ASAP7_75t_L.sv)
REPLAY_RUNS  := ready=100:valid=80 ready=70:valid=80 ready=90:valid=95:pair=50:writeback=25 \
                ready=50:valid=60 ready=100:valid=30:pair=20:writeback=5 ready=15:valid=90 ready=30:valid=20

$(DRAIN_DIR)/replay/Vidu_replay_tb: $(REPLAY_RTL) tests/unit/drain/idu_replay_tb.sv
	mkdir -p $(DRAIN_DIR)/replay
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module idu_replay_tb \
	  --Mdir $(DRAIN_DIR)/replay $(REPLAY_CELLS) $(REPLAY_RTL) tests/unit/drain/idu_replay_tb.sv \
	  > $(DRAIN_DIR)/replay_build.log 2>&1 || { tail -n 20 $(DRAIN_DIR)/replay_build.log; exit 1; }

.PHONY: drain-replay

# fetch_ready and the take of the top, with real tiles, must follow the model
# in every cycle, and no tile's queue may take a write while full.
drain-replay: $(DRAIN_DIR)/replay/Vidu_replay_tb
	@failed=0; \
	for run in $(REPLAY_RUNS); do \
	  log=$(DRAIN_DIR)/replay_$$(echo $$run | tr ':=' '__').log; \
	  $(DRAIN_DIR)/replay/Vidu_replay_tb $$(echo $$run | sed 's/^/+/; s/:/ +/g') > $$log 2>&1 \
	    || { echo "$$run: the testbench stopped"; tail -n 5 $$log; failed=1; continue; }; \
	  echo "$$run:"; \
	  (cd tests/unit/drain && python3 replay.py ../../../$$log) || failed=1; \
	done; \
	exit $$failed
