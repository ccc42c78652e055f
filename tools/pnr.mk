# ============================================================================
# pnr.mk
# Router runs of the tile layout stages
# ============================================================================

PNR_TOOL    ?= laypnr
PNR_RUN     ?= $(PNR_TOOL) -exit
TILE_BUILD  ?= build/tile
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME TILE_BUILD

# the release that the layout settings follow; release 1.2 is rebuilt as
# it was released
FLOW_RELEASE ?= 1.4
export FLOW_RELEASE

# the synthesized tile that the floorplan reads
SYNTH_DIR    ?= build/synth
TILE_NETLIST ?= $(SYNTH_DIR)/idu_tile/synth.v
export TILE_NETLIST

# Repair settings of the router, read by each layout stage
LAYOUT_TOOL_SETTINGS ?= tools/pnr_settings.tcl
export LAYOUT_TOOL_SETTINGS
TILE_TOOL_SETTINGS   ?= tools/pnr_tile_settings.tcl
export TILE_TOOL_SETTINGS

TILE_SDC_FILES ?= constraints/idu_tile_func.sdc constraints/idu_tile_ports.sdc constraints/idu_common.sdc
TILE_COMMON    := flow/tile/settings.tcl flow/common/setup.tcl $(TILE_SDC_FILES)

# A stage fails on a script error, and on any name in the constraints that
# matches nothing, which the timer reports only as a warning.
define tile_stage
	mkdir -p $(TILE_BUILD)
	$(PNR_RUN) flow/tile/$(1).tcl > $(TILE_BUILD)/$(2).log 2>&1 \
	  || { tail -n 40 $(TILE_BUILD)/$(2).log; exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(TILE_BUILD)/$(2).log \
	  || { echo "$(2): a constraint matches nothing"; exit 1; }
	grep -E '^(outline|utilization|scan|checks|worst slack|tns|Design area)' $(TILE_BUILD)/$(2).log || true
endef

$(TILE_BUILD)/1_floorplan.odb: $(TILE_NETLIST) flow/tile/floorplan.tcl flow/tile/pins.tcl \
                               flow/tile/pdn.tcl flow/common/scan_swap.tcl flow/common/spares.tcl $(TILE_COMMON) \
                               $(TILE_TOOL_SETTINGS)
	$(call tile_stage,floorplan,1_floorplan)
	cp $(TILE_BUILD)/idu_tile_floorplan.lef $(TILE_BUILD)/idu_tile.lef

$(TILE_BUILD)/2_place.odb: $(TILE_BUILD)/1_floorplan.odb flow/tile/place.tcl flow/common/scan_stitch.tcl \
                           flow/common/checks.tcl $(TILE_COMMON)
	$(call tile_stage,place,2_place)

$(TILE_BUILD)/3_cts.odb: $(TILE_BUILD)/2_place.odb flow/tile/cts.tcl flow/common/spares.tcl $(TILE_COMMON)
	$(call tile_stage,cts,3_cts)

$(TILE_BUILD)/4_route.odb: $(TILE_BUILD)/3_cts.odb flow/tile/route.tcl $(TILE_COMMON)
	$(call tile_stage,route,4_route)

$(TILE_BUILD)/idu_tile.odb: $(TILE_BUILD)/4_route.odb flow/tile/finish.tcl flow/common/checks.tcl $(TILE_COMMON)
	$(call tile_stage,finish,5_finish)

# The views stage writes the routed tile's abstract, which replaces the
# floorplan's copy, so the top reads the routed tile.
$(TILE_BUILD)/idu_tile.lef: $(TILE_BUILD)/idu_tile_slow.lib $(TILE_BUILD)/idu_tile_typical.lib $(TILE_BUILD)/idu_tile_fast.lib
	test -s $@ && touch $@

# one session per corner
$(TILE_BUILD)/idu_tile_%.lib: $(TILE_BUILD)/idu_tile.odb flow/tile/views.tcl $(TILE_COMMON)
	VIEW_CORNER=$* $(PNR_RUN) flow/tile/views.tcl > $(TILE_BUILD)/6_views_$*.log 2>&1 \
	  || { tail -n 40 $(TILE_BUILD)/6_views_$*.log; exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(TILE_BUILD)/6_views_$*.log \
	  || { echo "6_views_$*: a constraint matches nothing"; rm -f $@; exit 1; }
