# ============================================================================
# metal_top.mk
# Release 1.5 metal-only stage of the top, its clock tree check and pictures
# ============================================================================
# Release 1.6 lays the top out again, so these targets are not part of its
# build. They run with make signoff at the commit of release 1.5, where this
# file was part of metal.mk; make includes it only on request:
# make -f Makefile -f flow/metal/metal_top.mk metal-top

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

