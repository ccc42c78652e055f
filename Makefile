# ============================================================================
# Makefile
# Plecotus-IDU build targets
# ============================================================================

SHELL := /bin/bash

-include tools/*.mk
-include flow/top/top.mk
include flow/handoff.mk
-include tb/bench.mk
-include scripts/checks.mk
-include tests/unit/drain/drain.mk
-include flow/metal/metal.mk
-include flow/release_1_6/r16.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: tile-synth top-synth

tile-synth: build/synth/idu_tile/synth.v
top-synth:  build/synth/idu_top/synth.v

# ----------------------------------------------------------------------------
# Tile layout
# ----------------------------------------------------------------------------

.PHONY: tile-floorplan tile-place tile-early

tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-place:     $(TILE_BUILD)/2_place.odb

tile-early: $(TILE_BUILD)/2_place.odb
	signoff run signoff/idu_tile.toml --early $(TILE_BUILD)/2_place.def --out build/signoff-early/idu_tile

# ----------------------------------------------------------------------------
# Tile hand-off: GDS, abstract, timing views, netlist and parasitics
# ----------------------------------------------------------------------------

.PHONY: tile

KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LEFS  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS   := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/idu_tile.gds: $(TILE_BUILD)/idu_tile.odb flow/common/def2gds.py
	klayout -zz -rd def_file=$(TILE_BUILD)/idu_tile.def -rd gds=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -r flow/common/def2gds.py > $(TILE_BUILD)/7_gds.log 2>&1 \
	  || { cat $(TILE_BUILD)/7_gds.log; exit 1; }

tile: $(TILE_BUILD)/idu_tile.gds $(foreach corner,slow typical fast,$(TILE_BUILD)/idu_tile_$(corner).lib)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench, coverage, mutants and the lock through the sign-off command on
# the release 1.6 function, its unit tests, four-state reset simulation and
# drain check, and release 1.4's tile, which release 1.6 keeps through
# release 1.5's metal-only change, through global placement with the flow's
# own checks, the placed netlist against the RTL, early sign-off of both
# levels, and the floorplan and spare-cell checks on the placed tile.

CI_DIR       ?= build/ci
CI_FUNCTION  ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-top-early ci-floorplan

ci-function: $(R16_SRC)/applied.txt
	signoff run signoff/idu_top_r16.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function

ci-top-early: $(R16_SYNTH)/idu_top_boxed/synth.v
	signoff run signoff/idu_top_r16.toml --early $(R16_SYNTH)/idu_top_boxed/synth.v --out $(CI_DIR)/top-early

ci-floorplan: $(TILE_BUILD)/2_place.odb
	$(MAKE) --no-print-directory tile-check-floorplan TILE_CHECK_DEF=$(TILE_BUILD)/2_place.def
	$(MAKE) --no-print-directory tile-check-spares-placed

ci:
	@passed=0; failed=0; missed=""; \
	for step in ci-function r16-unit-tile r16-unit-config r16-xprop r16-drain-check tile-place \
	            tile-equiv tile-early ci-top-early ci-floorplan; do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "ci: failed steps:$${missed:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off of both levels and the project's own checks
# ----------------------------------------------------------------------------
# make signoff signs off release 1.6: release 1.4's tile is rebuilt and held
# to its checksums, release 1.5's metal-only tile stage is made on it and
# held to its own, the release 1.6 top is synthesized and laid out, both
# levels are signed off (flow/release_1_6/r16.mk), and the own checks run on
# the release 1.6 design, each even when an earlier one fails; the target
# fails if any did. make signoff-1.4 signs off release 1.4 with its own
# checks. Run it after make signoff, never beside it: two sign-offs at once
# can run out of memory.

SIGNOFF_CHECKS ?= scan-sim flat-timing clock-tree check-targets tile-check-floorplan top-check-floorplan \
                  tile-check-spares top-check-spares top-ir-map

.PHONY: signoff signoff-tile signoff-top signoff-checks signoff-1.4

# --release for a release, whose bars leave nothing open
SIGNOFF_ARGS ?=

signoff-tile: tile
	signoff run signoff/idu_tile.toml $(SIGNOFF_ARGS)

signoff-top: top signoff-tile
	signoff run signoff/idu_top.toml $(SIGNOFF_ARGS)

signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	test -z "$$failed"

signoff-1.4: signoff-top
	$(MAKE) --no-print-directory signoff-checks

signoff: signoff-r16-top
	$(MAKE) --no-print-directory signoff-checks-1.6
