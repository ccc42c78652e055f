# ============================================================================
# eco.mk
# Release 1.3 sources and functional ECO of both levels
# ============================================================================

ECO_BUILD   ?= build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# ----------------------------------------------------------------------------
# Release 1.2 sources
# ----------------------------------------------------------------------------
# The sources hold release 1.3's function. Release 1.2's are made from a
# copy of them by taking the release 1.3 patches out again, last patch
# first, and release 1.2 is built from that copy in a folder of its own.
R12_DIR     := build/release-1.2
R12_SRC     := $(R12_DIR)/src
ECO_FROZEN_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv tests/unit/*/*.sv)

.PHONY: release-1.2-src eco-src eco-src-check

release-1.2-src: $(R12_SRC)/reverted.txt

$(R12_SRC)/reverted.txt: $(ECO_PATCHES) $(ECO_FROZEN_SOURCES)
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)/tests
	cp -r rtl tb model $(R12_SRC)/
	cp -r tests/unit $(R12_SRC)/tests/
	for patch in $$(printf '%s\n' $(ECO_PATCHES) | sort -r); do \
	  patch -R -d $(R12_SRC) -p1 -s --no-backup-if-mismatch < $$patch \
	    || { echo "release-1.2-src: $$patch does not come out"; exit 1; }; \
	  echo "$$patch" >> $@.part; \
	done
	mv $@.part $@

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Release 1.2's sources are copied and every patch is applied in name order.
# The result must equal the sources of the checkout, which eco-src-check
# confirms.
eco-src: $(ECO_SRC)/applied.txt

$(ECO_SRC)/applied.txt: $(R12_SRC)/reverted.txt
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r $(R12_SRC)/rtl $(R12_SRC)/tb $(R12_SRC)/model $(ECO_SRC)/
	cp -r $(R12_SRC)/tests/unit $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	  echo "$$patch" >> $@.part; \
	done
	mv $@.part $@

eco-src-check: $(ECO_SRC)/applied.txt
	@for folder in rtl tb model tests/unit; do \
	  diff -r $(ECO_SRC)/$$folder $$folder > /dev/null \
	    || { diff -r $(ECO_SRC)/$$folder $$folder | head -n 20; echo "eco-src-check: FAIL in $$folder"; exit 1; }; \
	done
	@echo "eco-src-check: PASS, release 1.2's sources with the release 1.3 patches equal the checkout's"

# ----------------------------------------------------------------------------
# Resynthesized patched RTL, the reference of the ECO netlists
# ----------------------------------------------------------------------------

ECO_SYNTH    := $(ECO_BUILD)/synth
ECO_TILE     := $(ECO_BUILD)/tile
ECO_TOP      := $(ECO_BUILD)/top
ECO_TILE_RTL  = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(TILE_RTL_FILES)))
ECO_TOP_RTL   = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: eco-synth eco-tile eco-top eco

eco-synth: $(ECO_SYNTH)/idu_tile/synth.v $(ECO_SYNTH)/idu_top/synth.v

$(ECO_SYNTH)/idu_tile/synth.v: override SYNTH_DIR := $(ECO_SYNTH)
$(ECO_SYNTH)/idu_tile/synth.v: $(ECO_SRC)/applied.txt $(TILE_SDC_FILES) tools/synth.tcl
	$(call synthesize,idu_tile,constraints/idu_tile_func.sdc,,,$(ECO_TILE_RTL),idu_tile)

# The top is synthesized against the ECO tile's slow view, as release 1.2's
# was against its routed tile's.
$(ECO_SYNTH)/idu_top/synth.v: override SYNTH_DIR := $(ECO_SYNTH)
$(ECO_SYNTH)/idu_top/synth.v: $(ECO_SRC)/applied.txt $(TOP_SDC_FILES) tools/synth.tcl $(ECO_TILE)/idu_tile_slow.lib
	$(call synthesize,idu_top,constraints/idu_top_func.sdc,idu_tile,$(ECO_TILE)/idu_tile_slow.lib,$(ECO_TOP_RTL),idu_top)

# ----------------------------------------------------------------------------
# Tile ECO on release 1.2's routed tile
# ----------------------------------------------------------------------------

ECO_SCRIPTS := flow/eco/eco_common.tcl

# $(1) folder, $(2) log name, $(3) environment and script
define eco_stage
	mkdir -p $(1)
	$(3) > $(1)/$(2).log 2>&1 || { tail -n 30 $(1)/$(2).log; exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(1)/$(2).log \
	  || { echo "$(2): a constraint matches nothing"; exit 1; }
	grep -E '^eco|^worst slack|^tns|DRT-0199.*violations = [0-9]+' $(1)/$(2).log | tail -n 16
endef

eco-tile: $(ECO_TILE)/idu_tile.gds $(ECO_TILE)/idu_tile.lef

$(ECO_TILE)/idu_tile.odb: $(TILE_BUILD)/idu_tile.odb flow/eco/tile_eco.tcl $(ECO_SCRIPTS) $(TILE_COMMON)
	$(call eco_stage,$(ECO_TILE),eco,ECO_START=$(TILE_BUILD)/idu_tile ECO_DIR=$(ECO_TILE) $(PNR_RUN) flow/eco/tile_eco.tcl)
	last=$$(grep 'DRT-0199' $(ECO_TILE)/eco.log | tail -n 1); \
	  test -n "$$last" || { echo "eco-tile: no route result in the log"; exit 1; }; \
	  ! grep -q 'violations = [1-9]' <<< "$$last" || { echo "eco-tile: the route ends with violations"; exit 1; }

# one session per corner, by the tile's own view script
$(ECO_TILE)/idu_tile_%.lib: $(ECO_TILE)/idu_tile.odb flow/tile/views.tcl $(TILE_COMMON)
	$(call eco_stage,$(ECO_TILE),views_$*,VIEW_CORNER=$* VIEW_FINAL=$(ECO_TILE)/idu_tile VIEW_DIR=$(ECO_TILE) $(PNR_RUN) flow/tile/views.tcl)

$(ECO_TILE)/idu_tile.lef: $(ECO_TILE)/idu_tile_slow.lib $(ECO_TILE)/idu_tile_typical.lib $(ECO_TILE)/idu_tile_fast.lib
	test -s $@ && touch $@

$(ECO_TILE)/idu_tile.gds: $(ECO_TILE)/idu_tile.odb flow/common/def2gds.py
	klayout -zz -rd def_file=$(ECO_TILE)/idu_tile.def -rd gds=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -r flow/common/def2gds.py > $(ECO_TILE)/gds.log 2>&1 \
	  || { cat $(ECO_TILE)/gds.log; exit 1; }

# The ECO tile stays on the frozen outline, pins and keep-outs, at release
# 1.2's routed utilization (Specification, section 11.3) plus its listed
# cells. The 62% target is judged on release 1.2's placed tile.
.PHONY: eco-tile-check-floorplan
eco-tile-check-floorplan: $(ECO_TILE)/idu_tile.odb
	scripts/check_floorplan --level tile --def $(ECO_TILE)/idu_tile.def $(addprefix --lef ,$(filter-out $(TILE_LEF),$(TOP_LEFS))) \
	  --settings flow/common/setup.tcl --settings flow/tile/settings.tcl --limits signoff/idu_tile.limits.toml --chains 4 \
	  --pending signoff/pending --frozen-def $(TILE_BUILD)/idu_tile.def --eco-cells $(ECO_TILE)/eco_cells.tsv \
	  --frozen-utilization 63.9

# The top's routing over and beside the tiles was made for release 1.2's
# abstract, so the ECO tile must keep its size, pins and obstructions.
.PHONY: eco-check-lef
eco-check-lef: $(ECO_TILE)/idu_tile.lef
	scripts/check_lef_frozen --start $(TILE_BUILD)/idu_tile.lef --eco $(ECO_TILE)/idu_tile.lef

# ----------------------------------------------------------------------------
# Top ECO on release 1.2's routed top, with the ECO tile's views
# ----------------------------------------------------------------------------

eco-top: $(ECO_TOP)/final.gds $(foreach corner,slow typical fast,$(ECO_TOP)/idu_top_$(corner).lib)

$(ECO_TOP)/final.odb: $(TOP_BUILD)/final.def flow/eco/top_eco.tcl $(ECO_SCRIPTS) $(TOP_SCRIPTS) \
                      $(foreach corner,slow typical fast,$(ECO_TILE)/idu_tile_$(corner).lib) | eco-check-lef
	$(call eco_stage,$(ECO_TOP),eco,TOP_BUILD=$(ECO_TOP) TILE_VIEWS=$(ECO_TILE)/idu_tile ECO_START=$(TOP_BUILD)/final \
	  $(PNR_RUN) flow/eco/top_eco.tcl)
	last=$$(grep 'DRT-0199' $(ECO_TOP)/eco.log | tail -n 1); \
	  test -n "$$last" || { echo "eco-top: no route result in the log"; exit 1; }; \
	  ! grep -q 'violations = [1-9]' <<< "$$last" || { echo "eco-top: the route ends with violations"; exit 1; }

$(ECO_TOP)/idu_top_%.lib: $(ECO_TOP)/final.odb flow/top/views.tcl $(TOP_SCRIPTS)
	$(call eco_stage,$(ECO_TOP),views_$*,VIEW_CORNER=$* TOP_BUILD=$(ECO_TOP) TILE_VIEWS=$(ECO_TILE)/idu_tile \
	  $(PNR_RUN) flow/top/views.tcl)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_TILE)/idu_tile.gds flow/common/def2gds.py
	klayout -zz -rd def_file=$(ECO_TOP)/final.def -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(filter-out $(TILE_LEF),$(TOP_LEFS)) $(ECO_TILE)/idu_tile.lef)" \
	  -rd cells="$(abspath $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO_TILE)/idu_tile.gds)" \
	  -r flow/common/def2gds.py > $(ECO_TOP)/gds.log 2>&1 || { tail -n 30 $(ECO_TOP)/gds.log; exit 1; }

eco: eco-tile eco-top

# ----------------------------------------------------------------------------
# Full proof of the top ECO netlist
# ----------------------------------------------------------------------------
# Sign-off's comparison leaves two flow-control registers to random cycles,
# so the routed ECO netlist is proved whole against the patched RTL by the
# top's own equivalence run (the plan review, DR-30). The proof holds the
# tiles' scan inputs low, as sign-off's comparison does.
.PHONY: eco-top-equiv
eco-top-equiv: $(ECO_TOP)/final.odb $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory top-equiv EQUIV_TOP_DIR=$(ECO_BUILD)/equiv/idu_top \
	  EQUIV_TOP_NETLIST=$(ECO_TOP)/final.v EQUIV_TOP_RTL="$(ECO_TOP_RTL)" EQUIV_TOP_TILE_SCAN_TIED=1

# ----------------------------------------------------------------------------
# Hand-off views of releases 1.3 and 1.2
# ----------------------------------------------------------------------------
# make handoff-1.3 writes release 1.3's views from the ECO databases, and
# make handoff-1.2 writes release 1.2's from its own, each into a folder of
# its own. Only the final databases are named, so that no layout stage of
# the top runs again.
.PHONY: handoff-1.3 handoff-1.2

handoff-1.3: $(R12_SRC)/reverted.txt
	$(MAKE) --no-print-directory $(R12_VARS) eco-tile eco-top
	$(MAKE) --no-print-directory $(R12_VARS) handoff-views HANDOFF_DIR=build/handoff-1.3 TILE_FINAL=$(ECO_TILE)/idu_tile \
	  TOP_FINAL=$(ECO_TOP)/final HANDOFF_TILE_LEF=$(ECO_TILE)/idu_tile.lef HANDOFF_TILE_VIEWS=$(ECO_TILE)/idu_tile

handoff-1.2: $(R12_SRC)/reverted.txt
	$(MAKE) --no-print-directory $(R12_VARS) tile top
	$(MAKE) --no-print-directory $(R12_VARS) handoff-views HANDOFF_DIR=build/handoff-1.2

# the tile's ECO cells, highlighted on its placed cells
.PHONY: eco-picture-tile
eco-picture-tile: $(ECO_TILE)/idu_tile.odb
	$(MAKE) --no-print-directory top-picture-tile-eco TOP_BUILD=$(ECO_TILE)
