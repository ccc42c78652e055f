# ============================================================================
# handoff.mk
# Hand-off views of the tile and the top
# ============================================================================

HANDOFF_DIR      ?= build/handoff
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift
HANDOFF_THREADS  ?= 4
HANDOFF_KIT      ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_SDC_DIR  ?= constraints

TILE_BUILD       ?= build/tile
TILE_FINAL       ?= $(TILE_BUILD)/idu_tile
TOP_FINAL        := $(TOP_BUILD)/final

TILE_HANDOFF     := $(HANDOFF_DIR)/idu_tile
TOP_HANDOFF      := $(HANDOFF_DIR)/idu_top
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs

HANDOFF_KIT_LEFS := $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(HANDOFF_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_KIT_GDS  := $(foreach vt,L R SL,$(HANDOFF_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) level, $(2) folder
handoff_files = $(addprefix $(2)/$(1),.gds .lef .v _physical.v \
                  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

TILE_HANDOFF_FILES := $(call handoff_files,idu_tile,$(TILE_HANDOFF))
TOP_HANDOFF_FILES  := $(call handoff_files,idu_top,$(TOP_HANDOFF))

# A session's log is kept, and its last lines are shown when it fails. A
# name in the constraints that matches nothing fails it too, because the
# timer only warns.
# $(1) log name, $(2) command
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/$(1).log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(HANDOFF_LOGS)/$(1).log \
	  || { echo "$(1): a constraint matches nothing"; rm -f $@; exit 1; }
endef

# $(1) DEF, $(2) LEF views, $(3) GDS of the cells it places
define handoff_gds
	$(call handoff_session,$(notdir $@),klayout -zz -rd def_file=$(1) -rd gds=$@ \
	  -rd tech=$(HANDOFF_KIT)/KLayout/asap7.lyt -rd lefs="$(abspath $(2))" -rd cells="$(abspath $(3))" \
	  -r flow/common/def2gds.py)
endef

.PHONY: handoff-views handoff-tile handoff-top handoff-check

# ----------------------------------------------------------------------------
# Decode tile
# ----------------------------------------------------------------------------

handoff-tile: $(TILE_HANDOFF_FILES)

$(TILE_HANDOFF)/idu_tile.gds: $(TILE_FINAL).odb flow/common/def2gds.py
	$(call handoff_gds,$(TILE_FINAL).def,$(HANDOFF_KIT_LEFS),$(HANDOFF_KIT_GDS))

# one session per corner, the abstract with the slow view
$(TILE_HANDOFF)/idu_tile_%.lib: $(TILE_FINAL).odb flow/tile/views.tcl flow/common/setup.tcl
	$(call handoff_session,idu_tile_$*,VIEW_CORNER=$* VIEW_FINAL=$(TILE_FINAL) VIEW_DIR=$(@D) \
	  VIEW_SDC=$(HANDOFF_SDC_DIR)/idu_tile_func.sdc \
	  FLOW_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) flow/tile/views.tcl)

$(TILE_HANDOFF)/idu_tile.lef: $(TILE_HANDOFF)/idu_tile_slow.lib
	test -s $@

$(TILE_HANDOFF)/idu_tile.v: $(TILE_FINAL).odb flow/common/netlists.tcl
	$(call handoff_session,idu_tile_netlists,NETLIST_DB=$(TILE_FINAL).odb NETLIST_OUT=$(@D)/idu_tile \
	  FLOW_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) flow/common/netlists.tcl)

$(TILE_HANDOFF)/idu_tile_physical.v: $(TILE_HANDOFF)/idu_tile.v
	test -s $@

# The kit's extraction rules hold one set of RC figures, so every corner
# gets the same parasitics.
$(TILE_HANDOFF)/idu_tile_%.spef: $(TILE_FINAL).odb
	@mkdir -p $(@D)
	cp $(TILE_FINAL).spef $@

$(TILE_HANDOFF)/idu_tile_%.sdc: $(TILE_FINAL).odb $(HANDOFF_SDC_DIR)/idu_tile_%.sdc flow/common/export_sdc.tcl
	$(call handoff_session,idu_tile_$*_sdc,EXPORT_DB=$(TILE_FINAL).odb EXPORT_SDC=$(HANDOFF_SDC_DIR)/idu_tile_$*.sdc \
	  EXPORT_OUT=$@ FLOW_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) flow/common/export_sdc.tcl)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top is read with the tile's handed-off abstract and GDS, which the
# check holds equal to the views that the top was built from.
handoff-top: $(TOP_HANDOFF_FILES)

$(TOP_HANDOFF)/idu_top.gds: $(TOP_FINAL).def $(TILE_HANDOFF)/idu_tile.gds $(TILE_HANDOFF)/idu_tile.lef flow/common/def2gds.py
	$(call handoff_gds,$(TOP_FINAL).def,$(HANDOFF_KIT_LEFS) $(TILE_HANDOFF)/idu_tile.lef,$(HANDOFF_KIT_GDS) $(TILE_HANDOFF)/idu_tile.gds)

$(TOP_HANDOFF)/idu_top_%.lib: $(TOP_FINAL).def $(TILE_HANDOFF)/idu_tile_%.lib flow/top/views.tcl flow/top/load.tcl
	$(call handoff_session,idu_top_$*,VIEW_CORNER=$* VIEW_DIR=$(@D) TILE_VIEWS=$(TILE_HANDOFF)/idu_tile \
	  TOP_BUILD=$(patsubst %/,%,$(dir $(TOP_FINAL))) \
	  TOP_SDC=$(HANDOFF_SDC_DIR)/idu_top_func.sdc \
	  TOP_THREADS=$(HANDOFF_THREADS) FLOW_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) flow/top/views.tcl)

$(TOP_HANDOFF)/idu_top.lef: $(TOP_HANDOFF)/idu_top_slow.lib
	test -s $@

$(TOP_HANDOFF)/idu_top.v: $(TOP_FINAL).def flow/common/netlists.tcl
	$(call handoff_session,idu_top_netlists,NETLIST_DB=$(TOP_FINAL).odb NETLIST_OUT=$(@D)/idu_top \
	  FLOW_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) flow/common/netlists.tcl)

$(TOP_HANDOFF)/idu_top_physical.v: $(TOP_HANDOFF)/idu_top.v
	test -s $@

# top wires only, the tiles' own parasitics come with the tile
$(TOP_HANDOFF)/idu_top_%.spef: $(TOP_FINAL).def
	@mkdir -p $(@D)
	cp $(TOP_FINAL).spef $@

$(TOP_HANDOFF)/idu_top_%.sdc: $(TOP_FINAL).def $(TILE_HANDOFF)/idu_tile_slow.lib $(HANDOFF_SDC_DIR)/idu_top_%.sdc \
                              flow/common/export_sdc.tcl
	$(call handoff_session,idu_top_$*_sdc,EXPORT_DB=$(TOP_FINAL).odb EXPORT_LIBS=$(TILE_HANDOFF)/idu_tile_slow.lib \
	  EXPORT_SDC=$(HANDOFF_SDC_DIR)/idu_top_$*.sdc EXPORT_OUT=$@ FLOW_THREADS=$(HANDOFF_THREADS) \
	  $(PNR_RUN) flow/common/export_sdc.tcl)

# ----------------------------------------------------------------------------
# Check and checksums
# ----------------------------------------------------------------------------

# Both levels are checked even when the first fails. The tile's views are
# held equal to those that the top was built from, named apart from
# TILE_LEF and TILE_VIEWS, which would make the release 1.4 top out of date.
HANDOFF_TILE_LEF   ?= $(TILE_LEF)
HANDOFF_TILE_VIEWS ?= $(TILE_VIEWS)

define check_handoff
	@status=0; \
	scripts/check_views --level idu_tile --dir $(TILE_HANDOFF) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --pin-edge west --pin-layers M4 M6 --same $(TILE_HANDOFF)/idu_tile.lef $(HANDOFF_TILE_LEF) \
	  $(foreach corner,$(HANDOFF_CORNERS),--same $(TILE_HANDOFF)/idu_tile_$(corner).lib $(HANDOFF_TILE_VIEWS)_$(corner).lib) \
	  || status=1; \
	scripts/check_views --level idu_top --dir $(TOP_HANDOFF) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  || status=1; \
	test $$status -eq 0
endef

handoff-check:
	$(check_handoff)

# Files of an earlier run that this one does not write are removed first.
handoff-views: $(TILE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	@for file in $$(find $(TILE_HANDOFF) $(TOP_HANDOFF) -type f); do \
	  case " $(TILE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) " in \
	    *" $$file "*) ;; \
	    *) echo "handoff: removing $$file"; rm -f $$file ;; \
	  esac; \
	done
	$(check_handoff)
	cd $(HANDOFF_DIR) && find idu_tile idu_top -type f | sort | xargs sha256sum > SHA256SUMS
	cd $(HANDOFF_DIR) && find idu_tile idu_top -type f | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# ----------------------------------------------------------------------------
# Releases 1.6 and 1.4
# ----------------------------------------------------------------------------

# make handoff writes release 1.6's views, release 1.5's tile with the
# release 1.6 top, and the list of spare cells that are left at both levels:
# the tile's after release 1.5's allocation, the top's all. make handoff-1.4
# writes release 1.4's views and its whole spare list into a folder of its
# own. Each starts from an empty folder, so that no view of the other
# release is taken for up to date.
HANDOFF_TILE_ALLOCATION ?=
HANDOFF_TOP_ALLOCATION  ?=
HANDOFF_ALLOCATIONS      = $(if $(HANDOFF_TILE_ALLOCATION),--allocation idu_tile=$(HANDOFF_TILE_ALLOCATION)) \
                           $(if $(HANDOFF_TOP_ALLOCATION),--allocation idu_top=$(HANDOFF_TOP_ALLOCATION))

.PHONY: handoff handoff-1.4 handoff-spares

handoff-spares:
	scripts/spare_list --def idu_tile=$(TILE_FINAL).def --def idu_top=$(TOP_FINAL).def $(HANDOFF_ALLOCATIONS) \
	  --out $(HANDOFF_DIR)/spares.tsv
	cd $(HANDOFF_DIR) && sha256sum spares.tsv >> SHA256SUMS

handoff: metal-tile r16-top
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_R16_VARS)
	$(MAKE) --no-print-directory handoff-spares $(HANDOFF_R16_VARS)

handoff-1.4: tile top
	rm -rf build/handoff-1.4
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=build/handoff-1.4
	$(MAKE) --no-print-directory handoff-spares HANDOFF_DIR=build/handoff-1.4
