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
-include flow/trial/trial.mk
-include flow/metal/metal.mk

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
# the release 1.5 function, its unit tests and four-state reset simulation,
# the release 1.2 sources and their release 1.3 patches against the
# checkout's, and release 1.4's tile through global placement with the flow's
# own checks, the placed netlist against the RTL, early sign-off of both
# levels, and the floorplan and spare-cell checks on the placed tile.

CI_DIR       ?= build/ci
CI_FUNCTION  ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-top-early ci-floorplan

ci-function: $(METAL_SRC)/applied.txt
	signoff run signoff/idu_top_metal.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function

ci-top-early: build/synth/idu_top_boxed/synth.v
	signoff run signoff/idu_top.toml --early build/synth/idu_top_boxed/synth.v --out $(CI_DIR)/top-early

ci-floorplan: $(TILE_BUILD)/2_place.odb
	$(MAKE) --no-print-directory tile-check-floorplan TILE_CHECK_DEF=$(TILE_BUILD)/2_place.def
	$(MAKE) --no-print-directory tile-check-spares-placed

ci:
	@passed=0; failed=0; missed=""; \
	for step in ci-function eco-src-check metal-unit-tile metal-unit-config metal-xprop drain-check tile-place \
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
# make signoff signs off release 1.5: release 1.4 is rebuilt and held to its
# checksum list, both metal-only stages are made on its routed databases,
# the clock tree script runs on the stages' own extraction, and both release
# 1.5 levels are signed off. The tile's run must pass before the top's, which
# reads its report. The own checks then run on the release 1.5 design, each
# even when an earlier one fails; the target fails if any did. make
# signoff-1.4 signs off release 1.4 with its own checks. Run it after make
# signoff, never beside it: two sign-offs at once can run out of memory.

SIGNOFF_CHECKS ?= scan-sim flat-timing clock-tree check-targets tile-check-floorplan top-check-floorplan \
                  tile-check-spares top-check-spares top-ir-map

SIGNOFF_CHECKS_15 ?= release-1.4-check metal-xprop scan-sim flat-timing clock-tree check-targets \
                     tile-check-floorplan top-check-floorplan metal-tile-check-spares metal-top-check-spares \
                     metal-check-lef metal-gds-compare-tile metal-gds-compare-top top-ir-map

# the release 1.5 design in the own checks
METAL_CHECK_VARS = TILE_FINAL_NETLIST=$(METAL_TILE)/idu_tile.v TILE_FINAL_DEF=$(METAL_TILE)/idu_tile.def \
                   TILE_FINAL_LEF=$(METAL_TILE)/idu_tile.lef TILE_CONFIG=signoff/idu_tile_metal.toml \
                   TOP_FINAL_NETLIST=$(METAL_TOP)/final.v TOP_FINAL_DEF=$(METAL_TOP)/final.def \
                   TOP_BUMPS=$(TOP_BUILD)/bumps.tsv TOP_CONFIG=signoff/idu_top_metal.toml \
                   SIGNOFF_TILE=build/signoff/idu_tile_metal SIGNOFF_TOP=build/signoff/idu_top_metal \
                   TOP_CHECK_DEF=$(METAL_TOP)/final.def CHECKS_DIR=build/checks-1.5

.PHONY: signoff signoff-tile signoff-top signoff-checks signoff-1.4 signoff-metal-tile signoff-metal-top \
        signoff-checks-1.5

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

signoff-metal-tile: release-1.4-check metal-tile metal-check-lef metal-clock-tree-stage $(METAL_SYNTH)/idu_tile/synth.v
	signoff run signoff/idu_tile_metal.toml $(SIGNOFF_ARGS)

signoff-metal-top: release-1.4-check metal-top metal-clock-tree-stage $(METAL_SYNTH)/idu_top/synth.v signoff-metal-tile
	signoff run signoff/idu_top_metal.toml $(SIGNOFF_ARGS)

signoff-checks-1.5:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS_15); do \
	  $(MAKE) --no-print-directory $(METAL_CHECK_VARS) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks of release 1.5 failed:$${failed:- none}"; \
	test -z "$$failed"

signoff: signoff-metal-top
	$(MAKE) --no-print-directory signoff-checks-1.5

# ----------------------------------------------------------------------------
# Release 1.3: release 1.2 rebuilt, its ECO, sign-off and own checks
# ----------------------------------------------------------------------------
# Release 1.2 is built from its derived sources in a folder of its own,
# without spare cells, and the release 1.3 ECO of each level is made on its
# routed database. Release 1.2 is signed off by the configurations idu_tile_r12
# and idu_top_r12, the ECO by its own, and the own checks run on the release
# 1.3 design. The targets below the first two run inside make signoff-1.3,
# which sets the release 1.2 folders.

R12_RTL_FILES      = $(patsubst rtl/%,$(R12_SRC)/rtl/%,$(RTL_FILES))
R12_TILE_RTL_FILES = $(patsubst rtl/%,$(R12_SRC)/rtl/%,$(TILE_RTL_FILES))
R12_VARS = FLOW_RELEASE=1.2 SYNTH_DIR=$(R12_DIR)/synth TILE_BUILD=$(R12_DIR)/tile TOP_BUILD=$(R12_DIR)/top \
           RTL_FILES="$(R12_RTL_FILES)" TILE_RTL_FILES="$(R12_TILE_RTL_FILES)" \
           TILE_NETLIST=$(R12_DIR)/synth/idu_tile/synth.v TILE_VIEW_SLOW=$(R12_DIR)/tile/idu_tile_slow.lib \
           TOP_NETLIST=$(R12_DIR)/synth/idu_top/synth.v TILE_LEF=$(R12_DIR)/tile/idu_tile.lef \
           TILE_VIEWS=$(R12_DIR)/tile/idu_tile TILE_GDS=$(R12_DIR)/tile/idu_tile.gds

SIGNOFF_CHECKS_13 ?= scan-sim flat-timing clock-tree check-targets tile-check-floorplan eco-tile-check-floorplan \
                     top-check-floorplan top-ir-map eco-check-lef

# the release 1.3 design in the own checks
ECO_CHECK_VARS = TILE_FINAL_NETLIST=$(ECO_TILE)/idu_tile.v TILE_FINAL_DEF=$(ECO_TILE)/idu_tile.def \
                 TILE_FINAL_LEF=$(ECO_TILE)/idu_tile.lef TILE_CONFIG=signoff/idu_tile_eco.toml \
                 TOP_FINAL_NETLIST=$(ECO_TOP)/final.v TOP_FINAL_DEF=$(ECO_TOP)/final.def \
                 TOP_BUMPS=$(TOP_BUILD)/bumps.tsv TOP_CONFIG=signoff/idu_top_eco.toml \
                 SIGNOFF_TILE=build/signoff/idu_tile_eco SIGNOFF_TOP=build/signoff/idu_top_eco \
                 TOP_CHECK_DEF=$(ECO_TOP)/final.def CHECKS_DIR=build/checks-1.3

.PHONY: release-1.3 signoff-1.3 signoff-r12-tile signoff-r12-top signoff-eco-tile signoff-eco-top \
        signoff-1.3-levels signoff-checks-1.3 release-1.2-only

release-1.3: $(R12_SRC)/reverted.txt
	$(MAKE) --no-print-directory $(R12_VARS) tile top eco-tile eco-top eco-synth

signoff-1.3: $(R12_SRC)/reverted.txt
	$(MAKE) --no-print-directory $(R12_VARS) signoff-1.3-levels
	$(MAKE) --no-print-directory $(R12_VARS) signoff-checks-1.3

release-1.2-only:
	@test "$(FLOW_RELEASE)" = 1.2 && test "$(TILE_BUILD)" = $(R12_DIR)/tile \
	  || { echo "$(MAKECMDGOALS): release 1.2 targets run only inside make signoff-1.3"; exit 1; }

signoff-r12-tile: release-1.2-only tile
	signoff run signoff/idu_tile_r12.toml $(SIGNOFF_ARGS)

signoff-r12-top: release-1.2-only top signoff-r12-tile
	signoff run signoff/idu_top_r12.toml $(SIGNOFF_ARGS)

signoff-eco-tile: release-1.2-only eco-tile eco-check-lef $(ECO_SYNTH)/idu_tile/synth.v signoff-r12-tile
	signoff run signoff/idu_tile_eco.toml $(SIGNOFF_ARGS)

signoff-eco-top: release-1.2-only eco-top $(ECO_SYNTH)/idu_top/synth.v signoff-r12-top signoff-eco-tile
	signoff run signoff/idu_top_eco.toml $(SIGNOFF_ARGS)

signoff-1.3-levels: signoff-eco-top

signoff-checks-1.3: release-1.2-only
	@failed=""; \
	for check in $(SIGNOFF_CHECKS_13); do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks of release 1.3 failed:$${failed:- none}"; \
	test -z "$$failed"
