# ============================================================================
# timing.mk
# Router sessions of the flat and spare-endpoint timing runs
# ============================================================================

FLAT_TIMER         ?= laypnr
FLAT_TIMER_THREADS ?= 4

# $(1) result stem (log and table), with the run's FLAT_* settings before it.
# A session that stops writes no table, which the report then fails.
define flat_time
	$(FLAT_TIMER) -threads $(FLAT_TIMER_THREADS) -exit scripts/flat_timing.tcl > $(1).log 2>&1 \
	  || { tail -n 20 $(1).log; echo "flat_timing: the timer stopped in $(1)"; }
endef

# $(1) result stem, with the run's SPARE_* settings before it. A session
# that stops writes no table, which the spare-cell check then fails.
define spare_time
	$(FLAT_TIMER) -threads $(FLAT_TIMER_THREADS) -exit scripts/spare_endpoints.tcl > $(1).log 2>&1 \
	  || { tail -n 20 $(1).log; echo "spare_endpoints: the timer stopped in $(1)"; }
endef
