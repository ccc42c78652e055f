# ============================================================================
# metal.mk
# Release 1.5 sources and metal-only stages of both levels
# ============================================================================

METAL_BUILD   ?= build/metal
METAL_SRC     := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv tests/unit/*/*.sv tests/unit/*/*.mk)

# ----------------------------------------------------------------------------
# Release 1.5 sources
# ----------------------------------------------------------------------------
# The checkout holds release 1.4. Release 1.5's sources are a copy of it
# with every patch of eco/metal applied in name order.
.PHONY: metal-src

metal-src: $(METAL_SRC)/applied.txt

$(METAL_SRC)/applied.txt: $(METAL_PATCHES) $(METAL_SOURCES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl tb model $(METAL_SRC)/
	cp -r tests/unit $(METAL_SRC)/tests/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch \
	    || { echo "metal-src: $$patch does not apply"; exit 1; }; \
	  echo "$$patch" >> $@.part; \
	done
	mv $@.part $@

# ----------------------------------------------------------------------------
# Resynthesized patched RTL, the reference of the metal-only netlists
# ----------------------------------------------------------------------------

METAL_SYNTH    := $(METAL_BUILD)/synth
METAL_TILE     := $(METAL_BUILD)/tile
METAL_TOP      := $(METAL_BUILD)/top
METAL_TILE_RTL  = $(addprefix $(METAL_SRC)/rtl/,$(notdir $(TILE_RTL_FILES)))
METAL_TOP_RTL   = $(addprefix $(METAL_SRC)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: metal-synth

metal-synth: $(METAL_SYNTH)/idu_tile/synth.v $(METAL_SYNTH)/idu_top/synth.v

$(METAL_SYNTH)/idu_tile/synth.v: override SYNTH_DIR := $(METAL_SYNTH)
$(METAL_SYNTH)/idu_tile/synth.v: $(METAL_SRC)/applied.txt $(TILE_SDC_FILES) tools/synth.tcl
	$(call synthesize,idu_tile,constraints/idu_tile_func.sdc,,,$(METAL_TILE_RTL),idu_tile)

$(METAL_SYNTH)/idu_top/synth.v: override SYNTH_DIR := $(METAL_SYNTH)
$(METAL_SYNTH)/idu_top/synth.v: $(METAL_SRC)/applied.txt $(TOP_SDC_FILES) tools/synth.tcl $(METAL_TILE)/idu_tile_slow.lib
	$(call synthesize,idu_top,constraints/idu_top_func.sdc,idu_tile,$(METAL_TILE)/idu_tile_slow.lib,$(METAL_TOP_RTL),idu_top)

# ----------------------------------------------------------------------------
# Metal-only stage of the tile
# ----------------------------------------------------------------------------
# Three sessions: the netlist edit on a copy of release 1.4's routed
# database, the route of the changed nets from the patched DEF with every
# other net held, and the splice of their wiring into the patched DEF, which
# must leave every cell and every other net's wiring as release 1.4 has it.

METAL_SCRIPTS   := flow/metal/metal_common.tcl flow/eco/eco_common.tcl
METAL_BOUND      = METAL_GATE_PS=$(SPARE_GATE_PS) METAL_WIRE_PS_PER_UM=$(SPARE_WIRE_PS_PER_UM) \
                   METAL_BOUND_LIMIT_UM=$(SPARE_BOUND_LIMIT_UM)

# $(1) folder, $(2) log name, $(3) environment and script
define metal_session
	mkdir -p $(1)
	$(3) > $(1)/$(2).log 2>&1 || { tail -n 30 $(1)/$(2).log; exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(1)/$(2).log \
	  || { echo "$(2): a constraint matches nothing"; exit 1; }
	grep -E '^metal' $(1)/$(2).log | tail -n 24
endef

$(METAL_TILE)/patched.def: $(TILE_BUILD)/idu_tile.odb flow/metal/tile_metal.tcl \
                           $(METAL_SCRIPTS) $(TILE_COMMON)
	rm -f $(METAL_TILE)/*
	$(call metal_session,$(METAL_TILE),1_edit,METAL_START=$(TILE_BUILD)/idu_tile METAL_DIR=$(METAL_TILE) \
	  $(METAL_BOUND) $(PNR_RUN) flow/metal/tile_metal.tcl)

$(METAL_TILE)/routed_changed.def: $(METAL_TILE)/patched.def flow/metal/route_changed.tcl
	$(call metal_session,$(METAL_TILE),2_route,METAL_LEVEL=tile METAL_DIR=$(METAL_TILE) \
	  $(PNR_RUN) flow/metal/route_changed.tcl)
	last=$$(grep 'DRT-0199' $(METAL_TILE)/2_route.log | tail -n 1); \
	  test -n "$$last" || { echo "metal tile: no route result in the log"; exit 1; }; \
	  ! grep -q 'violations = [1-9]' <<< "$$last" || { echo "metal tile: the route ends with violations"; exit 1; }

$(METAL_TILE)/idu_tile.def: $(METAL_TILE)/routed_changed.def flow/metal/splice_def.py
	python3 flow/metal/splice_def.py --start $(TILE_BUILD)/idu_tile.def --patched $(METAL_TILE)/patched.def \
	  --routed $(METAL_TILE)/routed_changed.def --changed $(METAL_TILE)/changed_nets.txt \
	  --out $@ --report $(METAL_TILE)/splice.tsv

METAL_SLEW_LIMIT_PS ?= 320

$(METAL_TILE)/idu_tile.odb: $(METAL_TILE)/idu_tile.def flow/metal/finish.tcl
	$(call metal_session,$(METAL_TILE),3_finish,METAL_LEVEL=tile METAL_DIR=$(METAL_TILE) \
	  METAL_SLEW_LIMIT_PS=$(METAL_SLEW_LIMIT_PS) $(PNR_RUN) flow/metal/finish.tcl)

# one session per corner, by the tile's own view script
$(METAL_TILE)/idu_tile_%.lib: $(METAL_TILE)/idu_tile.odb flow/tile/views.tcl $(TILE_COMMON)
	$(call metal_session,$(METAL_TILE),4_views_$*,VIEW_CORNER=$* VIEW_FINAL=$(METAL_TILE)/idu_tile \
	  VIEW_DIR=$(METAL_TILE) $(PNR_RUN) flow/tile/views.tcl)

$(METAL_TILE)/idu_tile.lef: $(METAL_TILE)/idu_tile_slow.lib $(METAL_TILE)/idu_tile_typical.lib $(METAL_TILE)/idu_tile_fast.lib
	test -s $@ && touch $@

$(METAL_TILE)/idu_tile.gds: $(METAL_TILE)/idu_tile.odb flow/common/def2gds.py
	klayout -zz -rd def_file=$(METAL_TILE)/idu_tile.def -rd gds=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -r flow/common/def2gds.py > $(METAL_TILE)/5_gds.log 2>&1 \
	  || { cat $(METAL_TILE)/5_gds.log; exit 1; }

# The top's routing over and beside the tiles was made for release 1.4's
# abstract, so the release 1.5 tile must keep its size, pins and
# obstructions.
.PHONY: metal-tile metal-check-lef
metal-check-lef: $(METAL_TILE)/idu_tile.lef
	scripts/check_lef_frozen --start $(TILE_BUILD)/idu_tile.lef --eco $(METAL_TILE)/idu_tile.lef

metal-tile: $(METAL_TILE)/idu_tile.gds $(METAL_TILE)/idu_tile.lef

# ----------------------------------------------------------------------------
# Metal-only stage of the top, with the release 1.5 tile's views
# ----------------------------------------------------------------------------

METAL_TOP_ENV = TOP_BUILD=$(METAL_TOP) TILE_LEF=$(METAL_TILE)/idu_tile.lef TILE_VIEWS=$(METAL_TILE)/idu_tile
METAL_TILE_VIEWS = $(foreach corner,slow typical fast,$(METAL_TILE)/idu_tile_$(corner).lib) $(METAL_TILE)/idu_tile.lef

$(METAL_TOP)/patched.def: $(TOP_BUILD)/final.def flow/metal/top_metal.tcl \
                          $(METAL_SCRIPTS) $(TOP_SCRIPTS) $(METAL_TILE_VIEWS) | metal-check-lef
	rm -f $(METAL_TOP)/*
	$(call metal_session,$(METAL_TOP),1_edit,$(METAL_TOP_ENV) METAL_START=$(TOP_BUILD)/final \
	  METAL_DIR=$(METAL_TOP) $(METAL_BOUND) $(PNR_RUN) flow/metal/top_metal.tcl)

$(METAL_TOP)/routed_changed.def: $(METAL_TOP)/patched.def flow/metal/route_changed.tcl
	$(call metal_session,$(METAL_TOP),2_route,$(METAL_TOP_ENV) METAL_LEVEL=top METAL_DIR=$(METAL_TOP) \
	  $(PNR_RUN) flow/metal/route_changed.tcl)
	last=$$(grep 'DRT-0199' $(METAL_TOP)/2_route.log | tail -n 1); \
	  test -n "$$last" || { echo "metal top: no route result in the log"; exit 1; }; \
	  ! grep -q 'violations = [1-9]' <<< "$$last" || { echo "metal top: the route ends with violations"; exit 1; }

$(METAL_TOP)/final.def: $(METAL_TOP)/routed_changed.def flow/metal/splice_def.py
	python3 flow/metal/splice_def.py --start $(TOP_BUILD)/final.def --patched $(METAL_TOP)/patched.def \
	  --routed $(METAL_TOP)/routed_changed.def --changed $(METAL_TOP)/changed_nets.txt \
	  --out $@ --report $(METAL_TOP)/splice.tsv

$(METAL_TOP)/final.odb: $(METAL_TOP)/final.def flow/metal/finish.tcl
	$(call metal_session,$(METAL_TOP),3_finish,$(METAL_TOP_ENV) METAL_LEVEL=top METAL_DIR=$(METAL_TOP) \
	  METAL_SLEW_LIMIT_PS=$(METAL_SLEW_LIMIT_PS) $(PNR_RUN) flow/metal/finish.tcl)

$(METAL_TOP)/idu_top_%.lib: $(METAL_TOP)/final.odb flow/top/views.tcl $(TOP_SCRIPTS)
	$(call metal_session,$(METAL_TOP),4_views_$*,$(METAL_TOP_ENV) VIEW_CORNER=$* $(PNR_RUN) flow/top/views.tcl)

$(METAL_TOP)/final.gds: $(METAL_TOP)/final.odb $(METAL_TILE)/idu_tile.gds flow/common/def2gds.py
	klayout -zz -rd def_file=$(METAL_TOP)/final.def -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(filter-out $(TILE_LEF),$(TOP_LEFS)) $(METAL_TILE)/idu_tile.lef)" \
	  -rd cells="$(abspath $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(METAL_TILE)/idu_tile.gds)" \
	  -r flow/common/def2gds.py > $(METAL_TOP)/5_gds.log 2>&1 || { tail -n 30 $(METAL_TOP)/5_gds.log; exit 1; }

.PHONY: metal-top metal
metal-top: $(METAL_TOP)/final.gds $(foreach corner,slow typical fast,$(METAL_TOP)/idu_top_$(corner).lib)

metal: metal-tile metal-top

# ----------------------------------------------------------------------------
# Clock tree on the stages' own extraction
# ----------------------------------------------------------------------------
# Release 1.4's global skew stands within a picosecond of its limits and a
# metal-only change cannot rebalance the tree, so the clock tree script runs
# on the stages' own parasitics before sign-off. Each level's extraction
# stands in for both of its RC corners, as the stage has one rule set.
METAL_EXTRACTION := $(METAL_BUILD)/extraction

.PHONY: metal-clock-tree-stage
metal-clock-tree-stage: $(METAL_TILE)/idu_tile.odb $(METAL_TOP)/final.odb
	rm -rf $(METAL_EXTRACTION)
	for level in tile top; do \
	  mkdir -p $(METAL_EXTRACTION)/$$level/parasitics; \
	  spef=$$(test $$level = tile && echo $(METAL_TILE)/idu_tile.spef || echo $(METAL_TOP)/final.spef); \
	  for rc in SS FF; do cp $$spef $(METAL_EXTRACTION)/$$level/parasitics/$$rc.spef; done; \
	done
	$(MAKE) --no-print-directory clock-tree CHECKS_DIR=$(METAL_EXTRACTION)/checks \
	  TILE_FINAL_NETLIST=$(METAL_TILE)/idu_tile.v TOP_FINAL_NETLIST=$(METAL_TOP)/final.v \
	  SIGNOFF_TILE=$(METAL_EXTRACTION)/tile SIGNOFF_TOP=$(METAL_EXTRACTION)/top

# ----------------------------------------------------------------------------
# Pictures: the used spares and changed nets on each level
# ----------------------------------------------------------------------------

.PHONY: metal-pictures
METAL_PICTURE = QT_QPA_PLATFORM=offscreen TILE_LEF=$(METAL_TILE)/idu_tile.lef PICTURE_KIND=metal \
                timeout 900 openroad -no_init -threads $(TOP_THREADS) -gui flow/top/picture.tcl

metal-pictures: $(METAL_TILE)/idu_tile.odb $(METAL_TOP)/final.odb
	TOP_BUILD=$(METAL_TILE) PICTURE_DEF=$(METAL_TILE)/idu_tile.def PICTURE_NAME=tile_metal PICTURE_HEIGHT=400 \
	  PICTURE_ALLOCATION=$(METAL_TILE)/allocation.tsv $(METAL_PICTURE) > $(METAL_TILE)/tile_metal.log 2>&1 \
	  || { tail -n 30 $(METAL_TILE)/tile_metal.log; exit 1; }
	TOP_BUILD=$(METAL_TOP) PICTURE_DEF=$(METAL_TOP)/final.def PICTURE_NAME=top_metal PICTURE_HEIGHT=600 \
	  PICTURE_ALLOCATION=$(METAL_TOP)/allocation.tsv $(METAL_PICTURE) > $(METAL_TOP)/top_metal.log 2>&1 \
	  || { tail -n 30 $(METAL_TOP)/top_metal.log; exit 1; }
	test -s $(METAL_TILE)/tile_metal.png && test -s $(METAL_TOP)/top_metal.png

# ----------------------------------------------------------------------------
# Four-state reset simulation on the release 1.5 sources
# ----------------------------------------------------------------------------

.PHONY: metal-xprop
metal-xprop: $(METAL_SRC)/applied.txt
	$(MAKE) --no-print-directory xprop SIM_RTL="$(METAL_TOP_RTL)" SIM_BUILD=$(METAL_BUILD)/sim
