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

tile-check-spares:
	@mkdir -p $(SPARES_DIR)
	rm -f $(SPARES_DIR)/tile.tsv
	SPARE_LEVEL=tile SPARE_TOP=idu_tile SPARE_NETLISTS="$(TILE_FINAL_NETLIST)" SPARE_SDC=constraints/idu_tile_func.sdc \
	  SPARE_TOP_SPEF=$(SIGNOFF_TILE)/parasitics/SS.spef \
	  SPARE_OUT=$(SPARES_DIR)/tile.tsv $(call spare_time,$(SPARES_DIR)/tile)
	scripts/check_spares --level tile --def $(TILE_SPARES_DEF) $(addprefix --lef ,$(SPARE_CELL_LEFS)) \
	  --settings flow/tile/settings.tcl --timing $(SPARES_DIR)/tile.tsv $(SPARE_BOUND) \
	  $(addprefix --metal-only ,$(SPARE_METAL_ONLY_TILE))

# Before the clock tree, without timing, for CI
tile-check-spares-placed:
	scripts/check_spares --level tile --stage placed --def $(TILE_SPARES_PLACED) \
	  $(addprefix --lef ,$(SPARE_CELL_LEFS)) --settings flow/tile/settings.tcl

top-check-spares:
	@mkdir -p $(SPARES_DIR)
	rm -f $(SPARES_DIR)/top.tsv
	SPARE_LEVEL=top SPARE_TOP=idu_top SPARE_NETLISTS="$(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)" \
	  SPARE_SDC=constraints/idu_top_func.sdc SPARE_BLOCK=idu_tile SPARE_BLOCK_SPEF=$(SIGNOFF_TILE)/parasitics/SS.spef \
	  SPARE_TOP_SPEF=$(SIGNOFF_TOP)/parasitics/SS.spef \
	  SPARE_OUT=$(SPARES_DIR)/top.tsv $(call spare_time,$(SPARES_DIR)/top)
	scripts/check_spares --level top --def $(TOP_SPARES_DEF) $(addprefix --lef ,$(SPARE_CELL_LEFS) $(TILE_FINAL_LEF)) \
	  --settings flow/top/settings.tcl --timing $(SPARES_DIR)/top.tsv $(SPARE_BOUND) \
	  $(addprefix --metal-only ,$(SPARE_METAL_ONLY_TOP))
