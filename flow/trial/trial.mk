# ============================================================================
# trial.mk
# Metal-only trial on the routed release 1.4 tile
# ============================================================================

TRIAL_BUILD := build/trial
TRIAL_SRC   := $(TRIAL_BUILD)/src
TRIAL_SYNTH := $(TRIAL_BUILD)/synth
TRIAL_TILE  := $(TRIAL_BUILD)/tile
TRIAL_PATCH := eco/trial/rtl_prefetch_marker.patch
TRIAL_TILE_RTL = $(addprefix $(TRIAL_SRC)/rtl/,$(notdir $(TILE_RTL_FILES)))

.PHONY: trial-src trial-synth trial-tile trial

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

trial-src: $(TRIAL_SRC)/applied.txt

$(TRIAL_SRC)/applied.txt: $(TRIAL_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL_SRC)
	cp -r rtl $(TRIAL_SRC)/
	patch -d $(TRIAL_SRC) -p1 -s --no-backup-if-mismatch < $(TRIAL_PATCH) \
	  || { echo "trial-src: $(TRIAL_PATCH) does not apply"; exit 1; }
	echo "$(TRIAL_PATCH)" > $@

# ----------------------------------------------------------------------------
# Resynthesized patched tile, the reference of the trial netlist
# ----------------------------------------------------------------------------

trial-synth: $(TRIAL_SYNTH)/idu_tile/synth.v

$(TRIAL_SYNTH)/idu_tile/synth.v: override SYNTH_DIR := $(TRIAL_SYNTH)
$(TRIAL_SYNTH)/idu_tile/synth.v: $(TRIAL_SRC)/applied.txt $(TILE_SDC_FILES) tools/synth.tcl
	$(call synthesize,idu_tile,constraints/idu_tile_func.sdc,,,$(TRIAL_TILE_RTL),idu_tile)

# ----------------------------------------------------------------------------
# Trial stage on the routed tile, and its GDS
# ----------------------------------------------------------------------------
# The routed tile is only read. The stage records the router's result and
# the margins and stops on neither, because the trial is measured, not
# released.

trial-tile: $(TRIAL_TILE)/idu_tile.gds

$(TRIAL_TILE)/idu_tile.odb: $(TILE_BUILD)/idu_tile.odb $(TILE_BUILD)/idu_tile.spef flow/trial/tile_trial.tcl \
                            flow/eco/eco_common.tcl $(TILE_COMMON)
	mkdir -p $(TRIAL_TILE)
	TRIAL_START=$(TILE_BUILD)/idu_tile TRIAL_DIR=$(TRIAL_TILE) $(PNR_RUN) flow/trial/tile_trial.tcl \
	  > $(TRIAL_TILE)/trial.log 2>&1 || { tail -n 30 $(TRIAL_TILE)/trial.log; exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(TRIAL_TILE)/trial.log \
	  || { echo "trial-tile: a constraint matches nothing"; exit 1; }
	grep -E '^trial|^worst slack|^tns|DRT-0199.*violations = [0-9]+' $(TRIAL_TILE)/trial.log | tail -n 40
	grep -q 'DRT-0199' $(TRIAL_TILE)/trial.log || { echo "trial-tile: no route result in the log"; exit 1; }

$(TRIAL_TILE)/idu_tile.gds: $(TRIAL_TILE)/idu_tile.odb flow/common/def2gds.py
	klayout -zz -rd def_file=$(TRIAL_TILE)/idu_tile.def -rd gds=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -r flow/common/def2gds.py > $(TRIAL_TILE)/gds.log 2>&1 \
	  || { cat $(TRIAL_TILE)/gds.log; exit 1; }

trial: trial-synth trial-tile

# ----------------------------------------------------------------------------
# Sign-off of the trial
# ----------------------------------------------------------------------------
# The checks that a metal-only change must pass, each run on its own with a
# folder of its own. Each is run even when an earlier one fails, and the
# results are recorded, not released. electrical is run too, because the
# detector net is the trial's longest and most loaded.
TRIAL_CHECKS  ?= frozen slack corners routing antenna drc lvs equiv electrical
TRIAL_SIGNOFF ?= build/signoff-trial

.PHONY: trial-signoff
trial-signoff: trial
	@failed=""; \
	for check in $(TRIAL_CHECKS); do \
	  signoff run signoff/idu_tile_trial.toml --only $$check -j 4 --out $(TRIAL_SIGNOFF)/$$check \
	    > $(TRIAL_BUILD)/signoff_$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -E '^(PASS|FAIL|N/A) ' $(TRIAL_BUILD)/signoff_$$check.log; \
	done; \
	echo "trial sign-off failed:$${failed:- none}"
