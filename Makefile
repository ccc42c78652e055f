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
-include flow/eco/eco.mk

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

tile-floorplan: build/tile/1_floorplan.odb
tile-place:     build/tile/2_place.odb

tile-early: build/tile/2_place.odb
	signoff run signoff/idu_tile.toml --early build/tile/2_place.def --out build/signoff-early/idu_tile

# ----------------------------------------------------------------------------
# Tile hand-off: GDS, abstract, timing views, netlist and parasitics
# ----------------------------------------------------------------------------

.PHONY: tile

KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LEFS  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS   := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/tile/idu_tile.gds: build/tile/idu_tile.odb flow/common/def2gds.py
	klayout -zz -rd def_file=build/tile/idu_tile.def -rd gds=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -r flow/common/def2gds.py > build/tile/7_gds.log 2>&1 \
	  || { cat build/tile/7_gds.log; exit 1; }

tile: build/tile/idu_tile.gds build/tile/idu_tile_slow.lib build/tile/idu_tile_typical.lib build/tile/idu_tile_fast.lib

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench and the lock through the sign-off command, the release 1.3
# sources' design and bench, the unit tests, the tile through global
# placement with the flow's own checks, the placed netlist against the RTL,
# early sign-off of both levels, and the floorplan check on the placed tile.

CI_DIR       ?= build/ci
CI_FUNCTION  ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-eco ci-top-early ci-floorplan

ci-function:
	signoff run signoff/idu_top.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function

# The release 1.3 sources: design and bench at both levels. The rest of the
# ECO's checks need its layouts and are left to make signoff.
ci-eco: eco-src
	signoff run signoff/idu_top_eco.toml --only design,bench --out $(CI_DIR)/eco-top
	signoff run signoff/idu_tile_eco.toml --only design,bench --out $(CI_DIR)/eco-tile

ci-top-early: build/synth/idu_top_boxed/synth.v
	signoff run signoff/idu_top.toml --early build/synth/idu_top_boxed/synth.v --out $(CI_DIR)/top-early

ci-floorplan: build/tile/2_place.odb
	$(MAKE) --no-print-directory tile-check-floorplan TILE_CHECK_DEF=build/tile/2_place.def

ci:
	@passed=0; failed=0; missed=""; \
	for step in ci-function ci-eco unit-tile unit-config eco-unit-config xprop drain-check tile-place tile-equiv tile-early \
	            ci-top-early ci-floorplan; do \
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
# Release 1.2 is rebuilt and signed off at both levels, then the release 1.3
# ECO of each level is made on its routed database and signed off by its own
# configuration. A level's tile run must pass before its top's, which reads
# its report. The own checks run on the release 1.3 design, and each runs
# even when an earlier one fails; the target fails if any did.

SIGNOFF_CHECKS ?= scan-sim flat-timing clock-tree check-targets tile-check-floorplan eco-tile-check-floorplan \
                  top-check-floorplan top-ir-map eco-check-lef

# the release 1.3 design in the own checks
ECO_CHECK_VARS := TILE_FINAL_NETLIST=$(ECO_TILE)/idu_tile.v TILE_FINAL_DEF=$(ECO_TILE)/idu_tile.def \
                  TILE_FINAL_LEF=$(ECO_TILE)/idu_tile.lef TILE_CONFIG=signoff/idu_tile_eco.toml \
                  TOP_FINAL_NETLIST=$(ECO_TOP)/final.v TOP_FINAL_DEF=$(ECO_TOP)/final.def \
                  TOP_BUMPS=$(TOP_BUILD)/bumps.tsv TOP_CONFIG=signoff/idu_top_eco.toml \
                  SIGNOFF_TILE=build/signoff/idu_tile_eco SIGNOFF_TOP=build/signoff/idu_top_eco \
                  TOP_CHECK_DEF=$(ECO_TOP)/final.def CHECKS_DIR=build/checks-1.3

.PHONY: signoff signoff-tile signoff-top signoff-eco-tile signoff-eco-top signoff-checks

# --release for a release, whose bars leave nothing open
SIGNOFF_ARGS ?=

signoff-tile: tile
	signoff run signoff/idu_tile.toml $(SIGNOFF_ARGS)

signoff-top: top signoff-tile
	signoff run signoff/idu_top.toml $(SIGNOFF_ARGS)

signoff-eco-tile: eco-tile eco-check-lef $(ECO_SYNTH)/idu_tile/synth.v signoff-tile
	signoff run signoff/idu_tile_eco.toml $(SIGNOFF_ARGS)

signoff-eco-top: eco-top $(ECO_SYNTH)/idu_top/synth.v signoff-top signoff-eco-tile
	signoff run signoff/idu_top_eco.toml $(SIGNOFF_ARGS)

signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	test -z "$$failed"

signoff: signoff-eco-top
	$(MAKE) --no-print-directory signoff-checks
