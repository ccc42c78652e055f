# ============================================================================
# metal.mk
# Release 1.5 sources and the metal-only stage of the tile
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

$(METAL_SYNTH)/idu_tile/synth.v: private override SYNTH_DIR := $(METAL_SYNTH)
$(METAL_SYNTH)/idu_tile/synth.v: $(METAL_SRC)/applied.txt $(TILE_SDC_FILES) tools/synth.tcl
	$(call synthesize,idu_tile,constraints/idu_tile_func.sdc,,,$(METAL_TILE_RTL),idu_tile)

$(METAL_SYNTH)/idu_top/synth.v: private override SYNTH_DIR := $(METAL_SYNTH)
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
# Four-state reset simulation on the release 1.5 sources
# ----------------------------------------------------------------------------

.PHONY: metal-xprop
metal-xprop: $(METAL_SRC)/applied.txt
	$(MAKE) --no-print-directory xprop SIM_RTL="$(METAL_TOP_RTL)" SIM_BUILD=$(METAL_BUILD)/sim
