# ============================================================================
# synth.mk
# Synthesis of the tile and the top
# ============================================================================

SYNTH_TOOL    ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_DIR     ?= build/synth
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))

# The tile reads only its own files, so that a change of the top's RTL does
# not rebuild it.
TILE_RTL_FILES := $(sort $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/idu_tile.json"))["files"]))')))

TILE_SDC_FILES := constraints/idu_tile_func.sdc constraints/idu_tile_ports.sdc constraints/idu_common.sdc
TOP_SDC_FILES  := constraints/idu_top_func.sdc constraints/idu_common.sdc

# The top reads the tile's slow view once it exists, else the tile is a box
# with guessed timing.
TILE_VIEW_SLOW ?= build/tile/idu_tile_slow.lib

# $(1) top module, $(2) constraints, $(3) black boxes, $(4) their views, $(5) RTL,
# $(6) output folder under SYNTH_DIR
define synthesize
	mkdir -p $(SYNTH_DIR)/$(6)
	rm -rf $(SYNTH_DIR)/$(6)/stages
	SYNTH_TOP=$(1) SYNTH_OUT=$(SYNTH_DIR)/$(6) SYNTH_SDC=$(2) SYNTH_RTL="$(5)" \
	SYNTH_BLACKBOX="$(3)" SYNTH_BLACKBOX_LIBS="$(4)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/$(6)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/$(6)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/$(6)/cells.txt
endef

$(SYNTH_DIR)/idu_tile/synth.v: $(TILE_RTL_FILES) $(TILE_SDC_FILES) tools/synth.tcl
	$(call synthesize,idu_tile,constraints/idu_tile_func.sdc,,,$(TILE_RTL_FILES),idu_tile)

# The layout's top is synthesized against the routed tile's slow view, so the
# tile is built first. The early check of continuous integration takes a top
# synthesized with the tiles as boxes of guessed timing instead.
$(SYNTH_DIR)/idu_top/synth.v: $(RTL_FILES) $(TOP_SDC_FILES) tools/synth.tcl $(TILE_VIEW_SLOW)
	$(call synthesize,idu_top,constraints/idu_top_func.sdc,idu_tile,$(TILE_VIEW_SLOW),$(RTL_FILES),idu_top)

$(SYNTH_DIR)/idu_top_boxed/synth.v: $(RTL_FILES) $(TOP_SDC_FILES) tools/synth.tcl
	$(call synthesize,idu_top,constraints/idu_top_func.sdc,idu_tile,,$(RTL_FILES),idu_top_boxed)
