# ============================================================================
# top.mk
# Top floorplan, placement and global route targets
# ============================================================================

TOP_BUILD    ?= build/top
TOP_NETLIST  ?= build/synth/idu_top/synth.v
TILE_LEF     ?= build/tile/idu_tile.lef
TILE_VIEWS   ?= build/tile/idu_tile
TOP_SDC      ?= constraints/idu_top_func.sdc
TOP_THREADS  ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export TOP_BUILD TOP_NETLIST TILE_LEF TILE_VIEWS TOP_SDC TOP_THREADS PLATFORM_DIR FLOW_HOME

TOP_SCRIPTS  := flow/top/load.tcl flow/top/settings.tcl $(LAYOUT_TOOL_SETTINGS)

# A stage log is kept whole, and its last lines are shown when the stage fails.
define top_stage
	mkdir -p $(TOP_BUILD)
	$(PNR_RUN) flow/top/$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/$(1).log; exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(TOP_BUILD)/$(1).log \
	  || { echo "$(1): a constraint matches nothing"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: top-picture-spares tile-picture-spares top-picture-tile-spares tile-picture-routed top-picture-tile top top-paths top-fetch-paths top-floorplan top-place top-groute top-cts top-route top-eco top-final top-gds top-picture-routed top-grid-ir top-pictures top-check-floorplan tile-check-floorplan

top-floorplan: $(TOP_BUILD)/floorplan.def
top-place:     $(TOP_BUILD)/placed.def
top-groute:    $(TOP_BUILD)/groute.def

$(TOP_BUILD)/floorplan.def: flow/top/floorplan.tcl flow/top/pdn.tcl flow/common/spares.tcl flow/top/pins_release_1_2.tcl $(TOP_SCRIPTS) $(TOP_NETLIST) $(TILE_LEF)
	$(call top_stage,floorplan)

$(TOP_BUILD)/placed.def: flow/top/place.tcl flow/top/scan_stitch.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/floorplan.def
	$(call top_stage,place)

$(TOP_BUILD)/groute.def: flow/top/groute.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/placed.def
	$(call top_stage,groute)

top-cts:   $(TOP_BUILD)/cts.def
top-route: $(TOP_BUILD)/route.def
top-eco:   $(TOP_BUILD)/eco.def
top-final: $(TOP_BUILD)/final.def
top-gds:   $(TOP_BUILD)/final.gds

# every result that the top's sign-off and hand-off read
top: $(TOP_BUILD)/final.gds $(foreach corner,slow typical fast,$(TOP_BUILD)/idu_top_$(corner).lib)

$(TOP_BUILD)/cts.def: flow/top/cts.tcl flow/common/spares.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/placed.def
	$(call top_stage,cts)

$(TOP_BUILD)/route.def: flow/top/route.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/cts.def
	$(call top_stage,route)

# The ECO repairs the routed database by extracted timing, once in each
# mode, then the design is finished.
TOP_SHIFT_SDC ?= constraints/idu_top_shift.sdc

$(TOP_BUILD)/eco_func.def: flow/top/eco.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/route.def
	ECO_MODE=func $(PNR_RUN) flow/top/eco.tcl > $(TOP_BUILD)/eco_func.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/eco_func.log; exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(TOP_BUILD)/eco_func.log \
	  || { echo "eco_func: a constraint matches nothing"; exit 1; }

$(TOP_BUILD)/eco.def: flow/top/eco.tcl $(TOP_SCRIPTS) $(TOP_SHIFT_SDC) $(TOP_BUILD)/eco_func.def
	ECO_MODE=shift TOP_SDC=$(TOP_SHIFT_SDC) $(PNR_RUN) flow/top/eco.tcl > $(TOP_BUILD)/eco_shift.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/eco_shift.log; exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(TOP_BUILD)/eco_shift.log \
	  || { echo "eco_shift: a constraint matches nothing"; exit 1; }

$(TOP_BUILD)/final.def: flow/top/finish.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/eco.def
	$(call top_stage,finish)

# The tiles stay instances of the tile's own layout.
TOP_GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_GDS)
TILE_GDS     ?= build/tile/idu_tile.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TILE_GDS) flow/common/def2gds.py
	klayout -zz -rd def_file=$(TOP_BUILD)/final.def -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TOP_LEFS))" -rd cells="$(abspath $(TOP_GDS_CELLS))" -r flow/common/def2gds.py > $(TOP_BUILD)/gds.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/gds.log; exit 1; }

# one session per corner
$(TOP_BUILD)/idu_top_%.lib: $(TOP_BUILD)/final.def flow/top/views.tcl $(TOP_SCRIPTS)
	VIEW_CORNER=$* $(PNR_RUN) flow/top/views.tcl > $(TOP_BUILD)/views_$*.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/views_$*.log; exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(TOP_BUILD)/views_$*.log \
	  || { echo "views_$*: a constraint matches nothing"; rm -f $@; exit 1; }

# Failing setup paths of a stage (placed, cts or route), for RTL work
PATHS_STAGE ?= cts
export PATHS_STAGE

top-paths:
	$(PNR_RUN) flow/top/paths.tcl > $(TOP_BUILD)/paths.log 2>&1 || { tail -n 30 $(TOP_BUILD)/paths.log; exit 1; }
	head -n 40 $(TOP_BUILD)/PATHS.txt

# Fetch pins to the tile input registers at the slow corner, and the hold
# buffers on the fetch inputs, on a stage (placed, cts, route or final)
top-fetch-paths:
	$(PNR_RUN) flow/top/fetch_paths.tcl > $(TOP_BUILD)/fetch_paths_$(PATHS_STAGE).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/fetch_paths_$(PATHS_STAGE).log; exit 1; }
	cat $(TOP_BUILD)/FETCH_PATHS.txt

# The drop estimate sizes the grid before the workload's power is known.
top-grid-ir: $(TOP_BUILD)/placed.def
	$(call top_stage,grid_ir)

# ----------------------------------------------------------------------------
# Frozen pins
# ----------------------------------------------------------------------------
# Writes the signal pin places of release 1.2's routed top, which later
# releases keep. The supply pins come from the grid. The file is committed,
# and is only written again on purpose.
.PHONY: top-frozen-pins
top-frozen-pins:
	flow/top/write_pins.py --def $(R12_DIR)/top/final.def --out flow/top/pins_release_1_2.tcl

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------
# The layout tool draws no pictures, so OpenROAD's GUI draws them offscreen.
# A script error leaves the GUI waiting, hence the time limit.
define top_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(2) PICTURE_NAME=$(3) PICTURE_KIND=$(1) PICTURE_HEIGHT=$(4) \
	  timeout 900 openroad -no_init -threads $(TOP_THREADS) -gui flow/top/picture.tcl \
	  > $(TOP_BUILD)/$(3).log 2>&1 || { tail -n 30 $(TOP_BUILD)/$(3).log; exit 1; }
	test -s $(TOP_BUILD)/$(3).png
endef

top-pictures: $(TOP_BUILD)/groute.def
	$(call top_picture,layout,$(TOP_BUILD)/placed.def,top_placement,600)
	$(call top_picture,congestion,$(TOP_BUILD)/placed.def,top_congestion,900)

top-picture-routed: $(TOP_BUILD)/final.def
	$(call top_picture,routed,$(TOP_BUILD)/final.def,top_layout,600)

# the routed tile, drawn by the same script into the tile's build folder
tile-picture-routed: build/tile/idu_tile.def
	$(MAKE) --no-print-directory top-picture-tile TOP_BUILD=build/tile

top-picture-tile:
	$(call top_picture,routed,$(TOP_BUILD)/idu_tile.def,tile_layout,400)

# the spare-cell groups of both levels, on the routed layouts
top-picture-spares: $(TOP_BUILD)/final.def
	$(call top_picture,spares,$(TOP_BUILD)/final.def,top_spares,600)

tile-picture-spares: $(TILE_BUILD)/idu_tile.def
	$(MAKE) --no-print-directory top-picture-tile-spares TOP_BUILD=$(TILE_BUILD)

top-picture-tile-spares:
	$(call top_picture,spares,$(TOP_BUILD)/idu_tile.def,tile_spares,400)

top-picture-tile-eco:
	$(call top_picture,eco,$(TOP_BUILD)/idu_tile.def,tile_eco_cells,600)

TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(TILE_LEF)

TOP_CHECK_DEF ?= $(TOP_BUILD)/placed.def

top-check-floorplan: $(TOP_CHECK_DEF)
	scripts/check_floorplan --level top --def $(TOP_CHECK_DEF) $(addprefix --lef ,$(TOP_LEFS)) \
	  --settings flow/top/settings.tcl --limits signoff/idu_top.limits.toml --chains 32 --pending signoff/pending

# The tile is held to the same check, against its own settings and limits.
TILE_CHECK_DEF ?= $(TILE_BUILD)/2_place.def

tile-check-floorplan: $(TILE_CHECK_DEF)
	scripts/check_floorplan --level tile --def $(TILE_CHECK_DEF) $(addprefix --lef ,$(filter-out $(TILE_LEF),$(TOP_LEFS))) \
	  --settings flow/common/setup.tcl --settings flow/tile/settings.tcl \
	  --limits signoff/idu_tile.limits.toml --chains 4 --tolerance 1 --pending signoff/pending
