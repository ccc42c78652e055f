# ============================================================================
# r16.mk
# Release 1.6 sources, top layout and own checks
# ============================================================================

R16_BUILD   ?= build/r16
R16_SRC     := $(R16_BUILD)/src
R16_PATCHES := $(sort $(wildcard eco/release_1_6/*.patch))
R16_SYNTH   := $(R16_BUILD)/synth
R16_TOP     := $(R16_BUILD)/top
R16_TOP_RTL  = $(addprefix $(R16_SRC)/rtl/,$(notdir $(RTL_FILES)))

# ----------------------------------------------------------------------------
# Release 1.6 sources
# ----------------------------------------------------------------------------
# Release 1.5's sources with every patch of eco/release_1_6 applied in name
# order.
.PHONY: r16-src

r16-src: $(R16_SRC)/applied.txt

$(R16_SRC)/applied.txt: $(METAL_SRC)/applied.txt $(R16_PATCHES)
	rm -rf $(R16_SRC)
	mkdir -p $(R16_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $(R16_SRC)/
	cp -r tests/cases $(R16_SRC)/tests/
	for patch in $(R16_PATCHES); do \
	  patch -d $(R16_SRC) -p1 -s --no-backup-if-mismatch < $$patch \
	    || { echo "r16-src: $$patch does not apply"; exit 1; }; \
	  echo "$$patch" >> $@.part; \
	done
	mv $@.part $@

# The RTL's checksums change only with its content, so that a new patch of
# the bench or a new checkout does not lay the top out again.
$(R16_SRC)/rtl.sha256: $(R16_SRC)/applied.txt
	(cd $(R16_SRC) && sha256sum rtl/*.sv) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Top: synthesis against the release 1.5 tile's slow view, and the layout
# ----------------------------------------------------------------------------
# The tile is release 1.5's, unchanged. The top is laid out from synthesis
# by the flow of release 1.4, with the release 1.5 tile's abstract, views
# and GDS.

.PHONY: r16-synth r16-top r16-top-boxed

r16-synth: $(R16_SYNTH)/idu_top/synth.v

$(R16_SYNTH)/idu_top/synth.v: private override SYNTH_DIR := $(R16_SYNTH)
$(R16_SYNTH)/idu_top/synth.v: $(R16_SRC)/rtl.sha256 $(TOP_SDC_FILES) tools/synth.tcl $(METAL_TILE)/idu_tile_slow.lib
	$(call synthesize,idu_top,constraints/idu_top_func.sdc,idu_tile,$(METAL_TILE)/idu_tile_slow.lib,$(R16_TOP_RTL),idu_top)

# the top with the tiles as boxes of guessed timing, for the early check
r16-top-boxed: $(R16_SYNTH)/idu_top_boxed/synth.v

$(R16_SYNTH)/idu_top_boxed/synth.v: private override SYNTH_DIR := $(R16_SYNTH)
$(R16_SYNTH)/idu_top_boxed/synth.v: $(R16_SRC)/rtl.sha256 $(TOP_SDC_FILES) tools/synth.tcl
	$(call synthesize,idu_top,constraints/idu_top_func.sdc,idu_tile,,$(R16_TOP_RTL),idu_top_boxed)

R16_TOP_VARS = TOP_BUILD=$(R16_TOP) TOP_NETLIST=$(R16_SYNTH)/idu_top/synth.v \
               TILE_LEF=$(METAL_TILE)/idu_tile.lef TILE_VIEWS=$(METAL_TILE)/idu_tile \
               TILE_GDS=$(METAL_TILE)/idu_tile.gds

r16-top: $(R16_SYNTH)/idu_top/synth.v metal-tile
	$(MAKE) --no-print-directory $(R16_TOP_VARS) top

# one stage of the top, for work on the layout: make r16-top-stage STAGE=top-place
r16-top-stage: $(R16_SYNTH)/idu_top/synth.v metal-tile
	$(MAKE) --no-print-directory $(R16_TOP_VARS) $(STAGE)

# ----------------------------------------------------------------------------
# Simulation and the drain check on the release 1.6 sources
# ----------------------------------------------------------------------------

.PHONY: r16-xprop r16-drain-check

r16-xprop: $(R16_SRC)/applied.txt
	$(MAKE) --no-print-directory xprop SIM_RTL="$(R16_TOP_RTL)" SIM_BUILD=$(R16_BUILD)/sim

# the planted rules of the patched drain.mk, which the checkout's does not hold
R16_DRAIN_PLANTS := transfer-pins depth-7 no-floor third-row capture-drain no-sure-pairs even-pairs no-release

r16-drain-check: $(R16_SRC)/applied.txt
	grep -q '^DRAIN_PLANTS := $(R16_DRAIN_PLANTS)$$' $(R16_SRC)/tests/unit/drain/drain.mk \
	  || { echo "r16-drain-check: the planted rules differ from the patched drain.mk"; exit 1; }
	$(MAKE) --no-print-directory drain-check DRAIN_DIR=$(R16_BUILD)/drain DRAIN_PLANTS="$(R16_DRAIN_PLANTS)" \
	  DRAIN_CHECK="python3 $(R16_SRC)/tests/unit/drain/check_drain.py --jobs $(DRAIN_JOBS)"

# ----------------------------------------------------------------------------
# Release 1.5 tile checksums
# ----------------------------------------------------------------------------
# Release 1.6 keeps release 1.5's tile, made by the metal-only stage from
# release 1.4's routed tile, which release-1.4-tile-check holds. GDS files
# carry their date, so they are left out.
.PHONY: release-1.4-tile-check release-1.5-tile-checksums release-1.5-tile-check

RELEASE_15_TILE_LIST  ?= flow/release_1_5_tile.sha256
RELEASE_15_TILE_FILES  = tile_def=$(METAL_TILE)/idu_tile.def tile_netlist=$(METAL_TILE)/idu_tile.v \
                         tile_lef=$(METAL_TILE)/idu_tile.lef tile_synth=$(METAL_SYNTH)/idu_tile/synth.v
RELEASE_14_TILE_FILES  = tile_def=$(RELEASE_14_TILE_DEF) tile_netlist=$(RELEASE_14_TILE_NETLIST) \
                         tile_synth=$(RELEASE_14_TILE_SYNTH)

release-1.4-tile-check: tile
	grep -v -E '	top_(def|netlist|synth)	' $(RELEASE_14_LIST) > $(R16_BUILD)/release_1_4_tile.sha256
	scripts/release_checksums check --list $(R16_BUILD)/release_1_4_tile.sha256 $(RELEASE_14_TILE_FILES)

release-1.5-tile-checksums:
	@$(MAKE) --no-print-directory -q metal-tile $(METAL_SYNTH)/idu_tile/synth.v \
	  || { echo "$@: the release 1.5 tile is not up to date, run make metal-tile first"; exit 1; }
	scripts/release_checksums write --list $(RELEASE_15_TILE_LIST) --release 1.5 --target $@ $(RELEASE_15_TILE_FILES)

release-1.5-tile-check: release-1.4-tile-check metal-tile $(METAL_SYNTH)/idu_tile/synth.v
	scripts/release_checksums check --list $(RELEASE_15_TILE_LIST) $(RELEASE_15_TILE_FILES)

# ----------------------------------------------------------------------------
# Sign-off of both levels and the own checks
# ----------------------------------------------------------------------------
# The tile's run must pass before the top's, which reads its report. The own
# checks run on the release 1.6 design, each even when an earlier one fails.

SIGNOFF_CHECKS_16 ?= release-1.5-tile-check r16-xprop scan-sim flat-timing clock-tree check-targets \
                     tile-check-floorplan top-check-floorplan r16-tile-check-spares top-check-spares \
                     metal-check-lef top-ir-map

R16_CHECK_VARS = TILE_FINAL_NETLIST=$(METAL_TILE)/idu_tile.v TILE_FINAL_DEF=$(METAL_TILE)/idu_tile.def \
                 TILE_FINAL_LEF=$(METAL_TILE)/idu_tile.lef TILE_CONFIG=signoff/idu_tile_r16.toml \
                 TOP_FINAL_NETLIST=$(R16_TOP)/final.v TOP_FINAL_DEF=$(R16_TOP)/final.def \
                 TOP_BUMPS=$(R16_TOP)/bumps.tsv TOP_CONFIG=signoff/idu_top_r16.toml \
                 SIGNOFF_TILE=build/signoff/idu_tile_r16 SIGNOFF_TOP=build/signoff/idu_top_r16 \
                 TOP_CHECK_DEF=$(R16_TOP)/final.def CHECKS_DIR=build/checks-1.6

# the tile's spares against release 1.5's allocation
r16-tile-check-spares:
	$(MAKE) --no-print-directory tile-check-spares $(R16_CHECK_VARS) \
	  TILE_SPARES_ALLOCATION=$(METAL_TILE)/allocation.tsv TILE_SPARES_START=$(RELEASE_14_TILE_DEF)

.PHONY: signoff-r16-tile signoff-r16-top signoff-checks-1.6 r16-tile-check-spares

signoff-r16-tile: release-1.5-tile-check metal-check-lef $(R16_SRC)/applied.txt
	signoff run signoff/idu_tile_r16.toml $(SIGNOFF_ARGS)

signoff-r16-top: r16-top signoff-r16-tile
	signoff run signoff/idu_top_r16.toml $(SIGNOFF_ARGS)

signoff-checks-1.6:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS_16); do \
	  $(MAKE) --no-print-directory $(R16_CHECK_VARS) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks of release 1.6 failed:$${failed:- none}"; \
	test -z "$$failed"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Release 1.5's tile with its allocation, and the release 1.6 top, whose
# spare cells are all unused.
HANDOFF_R16_VARS = $(R16_TOP_VARS) TILE_FINAL=$(METAL_TILE)/idu_tile TOP_FINAL=$(R16_TOP)/final \
                   HANDOFF_TILE_LEF=$(METAL_TILE)/idu_tile.lef HANDOFF_TILE_VIEWS=$(METAL_TILE)/idu_tile \
                   HANDOFF_TILE_ALLOCATION=$(METAL_TILE)/allocation.tsv

# The full searches of the release 1.6 drain model, outside CI
.PHONY: r16-drain-search
r16-drain-search: $(R16_SRC)/applied.txt
	$(MAKE) --no-print-directory drain-search DRAIN_DIR=$(R16_BUILD)/drain-search \
	  DRAIN_CHECK="python3 $(R16_SRC)/tests/unit/drain/check_drain.py --jobs $(DRAIN_JOBS)"
