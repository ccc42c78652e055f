# ============================================================================
# checks.mk
# The project's own checks run after sign-off
# ============================================================================

CHECKS_DIR         ?= build/checks
SIGNOFF_OUT        ?= build/signoff
SIGNOFF_TILE       ?= $(SIGNOFF_OUT)/idu_tile
SIGNOFF_TOP        ?= $(SIGNOFF_OUT)/idu_top
TOP_CONFIG         ?= signoff/idu_top.toml
TILE_FINAL_NETLIST ?= build/tile/idu_tile.v
TILE_FINAL_DEF     ?= build/tile/idu_tile.def
TOP_FINAL_NETLIST  ?= build/top/final.v
TOP_FINAL_DEF      ?= build/top/final.def
CHECKS_KIT         ?= $(FLOW_HOME)/platforms/asap7

.PHONY: scan-sim scan-sim-tile scan-sim-top flat-timing flat-timing-tile flat-timing-top check-targets

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

scan-sim: scan-sim-tile scan-sim-top

scan-sim-tile:
	scripts/scan_sim prepare --netlist $(TILE_FINAL_NETLIST) --top idu_tile --chains 4 \
	  --kit-models $(CHECKS_KIT)/verilog/stdcell --out $(CHECKS_DIR)/scan/tile
	$(call scan_simulate,$(CHECKS_DIR)/scan/tile)
	scripts/scan_sim check --level tile --out $(CHECKS_DIR)/scan/tile

scan-sim-top:
	scripts/scan_sim prepare --netlist $(TOP_FINAL_NETLIST) --top idu_top --chains 32 \
	  --block $(TILE_FINAL_NETLIST) --block-top idu_tile --block-chains 4 \
	  --kit-models $(CHECKS_KIT)/verilog/stdcell --out $(CHECKS_DIR)/scan/top
	$(call scan_simulate,$(CHECKS_DIR)/scan/top)
	scripts/scan_sim check --level top --out $(CHECKS_DIR)/scan/top

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Parasitics are the sign-off run's own, one file a corner: slow with the
# maximum RC (SS) and fast with the minimum (FF). Each run is a session of its
# own, so that no two corners mix.
FLAT_RUNS := func:slow func:fast shift:slow shift:fast

# The tile alone, as a test of the script before the top is routed
flat-timing-tile:
	@mkdir -p $(CHECKS_DIR)/flat/tile
	rm -f $(CHECKS_DIR)/flat/tile/*.tsv
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; rc=$$(test $$corner = slow && echo SS || echo FF); \
	  stem=$(CHECKS_DIR)/flat/tile/$${mode}_$$corner; \
	  FLAT_TOP=idu_tile FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_NETLISTS="$(TILE_FINAL_NETLIST)" \
	  FLAT_SDC=constraints/idu_tile_$$mode.sdc FLAT_TOP_SPEF=$(SIGNOFF_TILE)/parasitics/$$rc.spef \
	  FLAT_OUT=$$stem.tsv $(call flat_time,$$stem); \
	done
	scripts/flat_timing_report --level tile --dir $(CHECKS_DIR)/flat/tile

.PHONY: flat-timing-runs clock-tree timing-datasheet

FLAT_TOP_DIR = $(CHECKS_DIR)/flat/top

# Each session also measures the clock tree, whose tables the clock check
# reads. A session that stops leaves no table, which both reports then fail.
flat-timing-runs:
	@mkdir -p $(FLAT_TOP_DIR)
	rm -f $(FLAT_TOP_DIR)/*.tsv $(FLAT_TOP_DIR)/*.sdc
	@test -f $(TOP_FINAL_NETLIST) \
	  || { echo "flat_timing: FAIL, the top is not routed yet ($(TOP_FINAL_NETLIST) is missing)"; exit 1; }
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; rc=$$(test $$corner = slow && echo SS || echo FF); \
	  stem=$(FLAT_TOP_DIR)/$${mode}_$$corner; \
	  FLAT_TOP=idu_top FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_NETLISTS="$(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)" \
	  FLAT_SDC=constraints/idu_top_$$mode.sdc FLAT_BLOCK=idu_tile \
	  FLAT_BLOCK_SPEF=$(SIGNOFF_TILE)/parasitics/$$rc.spef \
	  FLAT_TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$$rc.spef \
	  FLAT_OUT=$$stem.tsv $(call flat_time,$$stem); \
	done

flat-timing-top: flat-timing-runs
	scripts/flat_timing_report --level top --dir $(FLAT_TOP_DIR) --instances 8

flat-timing: flat-timing-top

# ----------------------------------------------------------------------------
# Clock insertion, skew and slew across both levels
# ----------------------------------------------------------------------------

clock-tree: flat-timing-runs
	scripts/clock_tree_report --dir $(FLAT_TOP_DIR) --instances 8 --max-skew slow=30 fast=25 \
	  --summary $(FLAT_TOP_DIR)/clock_summary.tsv

# ----------------------------------------------------------------------------
# Timing datasheet
# ----------------------------------------------------------------------------

# Regenerates the specification's timing section from the sign-off reports of
# both levels and the flat runs, which must have run first. TIMING_BUILD names
# the commit that the layouts were built from.
timing-datasheet:
	@test -n "$(TIMING_BUILD)" || { echo "timing-datasheet: set TIMING_BUILD to the commit of the layouts"; exit 1; }
	@test -n "$(TIMING_RUN)" || { echo "timing-datasheet: set TIMING_RUN to the name of the run"; exit 1; }
	scripts/timing_datasheet --signoff $(SIGNOFF_OUT) --flat $(FLAT_TOP_DIR) --build $(TIMING_BUILD) --run "$(TIMING_RUN)" \
	  --out doc/spec/timing.rst

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

check-targets:
	scripts/check_targets --tile-netlist $(TILE_FINAL_NETLIST) --tile-def $(TILE_FINAL_DEF) \
	  --tile-limits signoff/idu_tile.limits.toml --top-netlist $(TOP_FINAL_NETLIST) --top-def $(TOP_FINAL_DEF) \
	  --top-limits signoff/idu_top.limits.toml --top-config $(TOP_CONFIG) \
	  --tech-lef $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef --constraints constraints

# ----------------------------------------------------------------------------
# Per-instance drop map
# ----------------------------------------------------------------------------

.PHONY: top-ir-map

IR_MAP_DIR     ?= $(CHECKS_DIR)/ir
IR_MAP_IMAGES  ?= $(IR_MAP_DIR)
IR_MAP_LABEL   ?= made at commit $(shell git rev-parse --short HEAD)
IR_MAP_JOBS    ?= 4
TILE_CONFIG    ?= signoff/idu_tile.toml
TILE_FINAL_LEF ?= build/tile/idu_tile.lef
TOP_BUMPS      ?= $(dir $(TOP_FINAL_DEF))bumps.tsv
TOP_POWER      ?= signoff/idu_top_power.toml

# The tile's share of each instance is the sign-off command's own power and
# drop checks on the tile, run with that instance's activity in the workload.
# A run that fails is left to the map, which fails on a report that it can't
# read or that lacks a drop.
top-ir-map:
	scripts/ir_map prepare --config $(TILE_CONFIG) --count 8 --out $(IR_MAP_DIR)
	printf 'u_tile%s\n' 0 1 2 3 4 5 6 7 | xargs -P $(IR_MAP_JOBS) -I@ sh -c \
	  'signoff run $(IR_MAP_DIR)/idu_tile_@.toml --only power,ir -j 1 --out $(IR_MAP_DIR)/@ > $(IR_MAP_DIR)/@.log 2>&1 || true'
	scripts/ir_map map --top-run $(SIGNOFF_TOP) --tile-run $(SIGNOFF_TILE) --tile-runs $(IR_MAP_DIR) \
	  --top-def $(TOP_FINAL_DEF) --tile-def $(TILE_FINAL_DEF) --tile-lef $(TILE_FINAL_LEF) --bumps $(TOP_BUMPS) --sources $(TOP_POWER) \
	  --count 8 --scale 1.25 --limit 3.0 --out $(IR_MAP_DIR) --images $(IR_MAP_IMAGES) --label "$(IR_MAP_LABEL)"

# ----------------------------------------------------------------------------
# Repair buffers and power by group
# ----------------------------------------------------------------------------

.PHONY: top-breakdown

TOP_BREAKDOWN_BUILD   ?= build/top
TOP_BREAKDOWN_SIGNOFF ?= build/signoff/idu_top

# The per-instance tile powers come from the drop map's runs.
top-breakdown:
	scripts/top_breakdown --netlist $(TOP_BREAKDOWN_BUILD)/final.v --def $(TOP_BREAKDOWN_BUILD)/final.def \
	  --tile-netlist $(TILE_FINAL_NETLIST) \
	  --cell-lef $(CHECKS_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --cell-lef $(CHECKS_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --cell-lef $(CHECKS_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --power $(TOP_BREAKDOWN_SIGNOFF)/power/instances.tsv --report $(TOP_BREAKDOWN_SIGNOFF)/report.json \
	  --tile-runs $(IR_MAP_DIR) --out $(CHECKS_DIR)/breakdown

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

.PHONY: tile-check-spares tile-check-spares-placed top-check-spares

SPARES_DIR            ?= $(CHECKS_DIR)/spares
TILE_SPARES_DEF       ?= $(TILE_FINAL_DEF)
TILE_SPARES_PLACED    ?= $(TILE_BUILD)/2_place.def
TOP_SPARES_DEF        ?= $(TOP_FINAL_DEF)
SPARE_METAL_ONLY_TILE ?= d1_e1_fields
SPARE_METAL_ONLY_TOP  ?= counters apb_read_data
SPARE_CELL_LEFS        = $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef \
                         $(foreach vt,R L SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The bound's slowest spare gate, its wire delay and the reach for which
# that figure holds (Specification, section 12.4)
SPARE_GATE_PS         ?= 50.1
SPARE_WIRE_PS_PER_UM  ?= 2.15
SPARE_BOUND_LIMIT_UM  ?= 40
SPARE_BOUND            = --gate-ps $(SPARE_GATE_PS) --wire-ps-per-um $(SPARE_WIRE_PS_PER_UM) --margin-ps 10 \
                         --bound-limit-um $(SPARE_BOUND_LIMIT_UM)

# After a metal-only change, the allocation and the routed DEF that the
# change started from are given, and the spares that it used are written.
TILE_SPARES_ALLOCATION ?=
TILE_SPARES_START      ?=
TILE_SPARES_CHANGES    ?= E4
TOP_SPARES_ALLOCATION  ?=
TOP_SPARES_START       ?=
TOP_SPARES_CHANGES     ?= E5

# $(1) allocation, $(2) start DEF, $(3) changes, $(4) table of used spares
spare_allocation = $(if $(1),--allocation $(1) --start-def $(2) $(addprefix --change ,$(3)) --used-table $(4))

tile-check-spares:
	@mkdir -p $(SPARES_DIR)
	rm -f $(SPARES_DIR)/tile.tsv $(SPARES_DIR)/tile_used.tsv
	SPARE_LEVEL=tile SPARE_TOP=idu_tile SPARE_NETLISTS="$(TILE_FINAL_NETLIST)" SPARE_SDC=constraints/idu_tile_func.sdc \
	  SPARE_TOP_SPEF=$(SIGNOFF_TILE)/parasitics/SS.spef \
	  SPARE_OUT=$(SPARES_DIR)/tile.tsv $(call spare_time,$(SPARES_DIR)/tile)
	scripts/check_spares --level tile --def $(TILE_SPARES_DEF) $(addprefix --lef ,$(SPARE_CELL_LEFS)) \
	  --settings flow/tile/settings.tcl --timing $(SPARES_DIR)/tile.tsv $(SPARE_BOUND) \
	  $(addprefix --metal-only ,$(SPARE_METAL_ONLY_TILE)) \
	  $(call spare_allocation,$(TILE_SPARES_ALLOCATION),$(TILE_SPARES_START),$(TILE_SPARES_CHANGES),\
	    $(SPARES_DIR)/tile_used.tsv)

# Before the clock tree, without timing, for CI
tile-check-spares-placed:
	scripts/check_spares --level tile --stage placed --def $(TILE_SPARES_PLACED) \
	  $(addprefix --lef ,$(SPARE_CELL_LEFS)) --settings flow/tile/settings.tcl

top-check-spares:
	@mkdir -p $(SPARES_DIR)
	rm -f $(SPARES_DIR)/top.tsv $(SPARES_DIR)/top_used.tsv
	SPARE_LEVEL=top SPARE_TOP=idu_top SPARE_NETLISTS="$(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)" \
	  SPARE_SDC=constraints/idu_top_func.sdc SPARE_BLOCK=idu_tile SPARE_BLOCK_SPEF=$(SIGNOFF_TILE)/parasitics/SS.spef \
	  SPARE_TOP_SPEF=$(SIGNOFF_TOP)/parasitics/SS.spef \
	  SPARE_OUT=$(SPARES_DIR)/top.tsv $(call spare_time,$(SPARES_DIR)/top)
	scripts/check_spares --level top --def $(TOP_SPARES_DEF) $(addprefix --lef ,$(SPARE_CELL_LEFS) $(TILE_FINAL_LEF)) \
	  --settings flow/top/settings.tcl --timing $(SPARES_DIR)/top.tsv $(SPARE_BOUND) \
	  $(addprefix --metal-only ,$(SPARE_METAL_ONLY_TOP)) \
	  $(call spare_allocation,$(TOP_SPARES_ALLOCATION),$(TOP_SPARES_START),$(TOP_SPARES_CHANGES),\
	    $(SPARES_DIR)/top_used.tsv)

# ----------------------------------------------------------------------------
# Release 1.4 checksums
# ----------------------------------------------------------------------------

.PHONY: release-1.4-checksums release-1.4-check

# The release 1.5 stages start from these files, which must stay as
# released. GDS files carry their date, so they are left out.
RELEASE_14_LIST         ?= flow/release_1_4.sha256
RELEASE_14_TILE_BUILD   ?= build/tile
RELEASE_14_TOP_BUILD    ?= build/top
RELEASE_14_SYNTH        ?= build/synth
RELEASE_14_TILE_DEF     ?= $(RELEASE_14_TILE_BUILD)/idu_tile.def
RELEASE_14_TILE_NETLIST ?= $(RELEASE_14_TILE_BUILD)/idu_tile.v
RELEASE_14_TILE_SYNTH   ?= $(RELEASE_14_SYNTH)/idu_tile/synth.v
RELEASE_14_TOP_DEF      ?= $(RELEASE_14_TOP_BUILD)/final.def
RELEASE_14_TOP_NETLIST  ?= $(RELEASE_14_TOP_BUILD)/final.v
RELEASE_14_TOP_SYNTH    ?= $(RELEASE_14_SYNTH)/idu_top/synth.v
RELEASE_14_FILES         = tile_def=$(RELEASE_14_TILE_DEF) tile_netlist=$(RELEASE_14_TILE_NETLIST) \
                           tile_synth=$(RELEASE_14_TILE_SYNTH) top_def=$(RELEASE_14_TOP_DEF) \
                           top_netlist=$(RELEASE_14_TOP_NETLIST) top_synth=$(RELEASE_14_TOP_SYNTH)

# The list is written only from a build that make holds up to date.
release-1.4-checksums:
	@$(MAKE) --no-print-directory -q tile top \
	  || { echo "$@: the release 1.4 build is not up to date, run make tile top first"; exit 1; }
	scripts/release_checksums write --list $(RELEASE_14_LIST) --release 1.4 --target $@ $(RELEASE_14_FILES)

release-1.4-check: tile top
	scripts/release_checksums check --list $(RELEASE_14_LIST) $(RELEASE_14_FILES)

# ----------------------------------------------------------------------------
# Release 1.5 against release 1.4
# ----------------------------------------------------------------------------

.PHONY: metal-gds-compare-tile metal-gds-compare-top metal-tile-check-spares metal-top-check-spares

METAL_BUILD            ?= build/metal
METAL_COMPARE_DIR      ?= $(METAL_BUILD)/compare
METAL_CHECKS_DIR       ?= build/checks-1.5
RELEASE_14_TILE_GDS    ?= $(RELEASE_14_TILE_BUILD)/idu_tile.gds
RELEASE_14_TOP_GDS     ?= $(RELEASE_14_TOP_BUILD)/final.gds
METAL_TILE_GDS         ?= $(METAL_BUILD)/tile/idu_tile.gds
METAL_TOP_GDS          ?= $(METAL_BUILD)/top/final.gds
METAL_TOP_DEF          ?= $(METAL_BUILD)/top/final.def
METAL_COMPARE_TILE_LEF ?= $(TILE_FINAL_LEF)
COMPARE_LAYER_NAMES     = --layer-properties $(CHECKS_KIT)/KLayout/asap7.lyp --tech $(CHECKS_KIT)/KLayout/asap7.lyt

# Masks that may change: the tile routes on M1 to M6, the top's signals
# on M2 to M7, and M8, V8 and M9 carry only the top's supply.
COMPARE_TILE_EXPECT    ?= M1-M6 V1-V5
COMPARE_TOP_EXPECT     ?= M1-M7 V1-V7

# The window grid of the top's sign-off DRC draws (run drc-4)
TOP_DRC_DIE            ?= 157.680 301.860
TOP_DRC_GRID           ?= 16 31

metal-gds-compare-tile:
	scripts/gds_compare --old $(RELEASE_14_TILE_GDS) --new $(METAL_TILE_GDS) --top idu_tile $(COMPARE_LAYER_NAMES) \
	  $(if $(COMPARE_TILE_EXPECT),--expect-only $(COMPARE_TILE_EXPECT)) --out $(METAL_COMPARE_DIR)/tile

metal-gds-compare-top:
	scripts/gds_compare --old $(RELEASE_14_TOP_GDS) --new $(METAL_TOP_GDS) --top idu_top $(COMPARE_LAYER_NAMES) \
	  --die $(TOP_DRC_DIE) --grid $(TOP_DRC_GRID) --def $(METAL_TOP_DEF) --tile-lef $(METAL_COMPARE_TILE_LEF) \
	  $(if $(COMPARE_TOP_EXPECT),--expect-only $(COMPARE_TOP_EXPECT)) --out $(METAL_COMPARE_DIR)/top

# The spare-cell check of each release 1.5 level, against its allocation
# and release 1.4's routed DEF, with the parasitics of its own sign-off run
METAL_SPARES_VARS = CHECKS_DIR=$(METAL_CHECKS_DIR) \
                    TILE_FINAL_NETLIST=$(METAL_BUILD)/tile/idu_tile.v TILE_FINAL_DEF=$(METAL_BUILD)/tile/idu_tile.def \
                    TILE_FINAL_LEF=$(METAL_BUILD)/tile/idu_tile.lef \
                    TOP_FINAL_NETLIST=$(METAL_BUILD)/top/final.v TOP_FINAL_DEF=$(METAL_TOP_DEF) \
                    SIGNOFF_TILE=$(SIGNOFF_OUT)/idu_tile_metal SIGNOFF_TOP=$(SIGNOFF_OUT)/idu_top_metal \
                    TILE_SPARES_ALLOCATION=$(METAL_BUILD)/tile/allocation.tsv TILE_SPARES_START=$(RELEASE_14_TILE_DEF) \
                    TOP_SPARES_ALLOCATION=$(METAL_BUILD)/top/allocation.tsv TOP_SPARES_START=$(RELEASE_14_TOP_DEF)

metal-tile-check-spares:
	$(MAKE) --no-print-directory tile-check-spares $(METAL_SPARES_VARS)

metal-top-check-spares:
	$(MAKE) --no-print-directory top-check-spares $(METAL_SPARES_VARS)
