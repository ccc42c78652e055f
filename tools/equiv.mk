# ============================================================================
# equiv.mk
# Equivalence of netlists with the RTL
# ============================================================================

EQUIV_TOOL ?= eqcheck
EQUIV_DIR  ?= build/equiv/idu_tile
EQUIV_LIBS  = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*)))

.PHONY: tile-equiv

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with every input one level below. Only exit 0
# is a pass.
tile-equiv: build/tile/2_place.odb build/synth/idu_tile/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	cp -r build/synth/idu_tile/stages $(EQUIV_DIR)/stages
	gatesyn ref --top idu_tile $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	EQUIV_DB=build/tile/2_place.odb EQUIV_NETLIST=$(EQUIV_DIR)/net/idu_tile.v \
	  $(PNR_RUN) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/netlist.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/idu_tile.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'idu_tile'"; \
	  echo "verilog_design2_top: 'idu_tile'"; \
	  echo "liberty_files: [$$(echo $(EQUIV_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: 8"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -n 5 equiv.log; test $$status -eq 0 || { echo "tile-equiv: FAIL (exit $$status)"; exit 1; }
	@echo "tile-equiv: PASS"

# ----------------------------------------------------------------------------
# Units of the top against their own synthesized netlists
# ----------------------------------------------------------------------------

UNIT_EQUIV_DIR        ?= build/equiv/units
UNIT_EQUIV_UNITS      ?= idu_top_window idu_top_compaction idu_top_compaction_row idu_top_compaction_terms idu_top
UNIT_EQUIV_THREADS    ?= 4
UNIT_EQUIV_PARAMETERS ?=

UNIT_EQUIV_CLOCKS_idu_top        := clk pclk
UNIT_EQUIV_CLOCKS_idu_top_window := clk

.PHONY: unit-equiv $(addprefix unit-equiv-,$(UNIT_EQUIV_UNITS))

unit-equiv: $(addprefix unit-equiv-,$(UNIT_EQUIV_UNITS))

# Each unit is synthesized on its own with the top's constraints, whose lines
# for absent ports are skipped, and the tiles stay boxes. A unit with both
# clocks leaves its crossings to sign-off.
$(addprefix unit-equiv-,$(UNIT_EQUIV_UNITS)): unit-equiv-%:
	rm -rf $(UNIT_EQUIV_DIR)/$*
	mkdir -p $(UNIT_EQUIV_DIR)/$*/ref $(UNIT_EQUIV_DIR)/$*/net
	SYNTH_TOP=$* SYNTH_OUT=$(UNIT_EQUIV_DIR)/$*/net SYNTH_SDC=constraints/idu_top_func.sdc \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_BLACKBOX=idu_tile SYNTH_THREADS=$(UNIT_EQUIV_THREADS) \
	SYNTH_PARAMETERS="$(UNIT_EQUIV_PARAMETERS)" \
	  $(SYNTH_TOOL) tools/synth.tcl > $(UNIT_EQUIV_DIR)/$*/synth.log 2>&1 \
	  || { tail -n 20 $(UNIT_EQUIV_DIR)/$*/synth.log; exit 1; }
	gatesyn ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox idu_tile \
	  $(addprefix -G ,$(UNIT_EQUIV_PARAMETERS)) \
	  --findings $(UNIT_EQUIV_DIR)/$*/ref/findings.txt -o $(UNIT_EQUIV_DIR)/$*/ref/ref.v $(RTL_FILES) \
	  > $(UNIT_EQUIV_DIR)/$*/ref.log 2>&1 || { tail -n 20 $(UNIT_EQUIV_DIR)/$*/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/synth.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$$(echo $(EQUIV_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  clocks="$(UNIT_EQUIV_CLOCKS_$*)"; \
	  if [ -n "$$clocks" ]; then echo "clock: [$$(printf "'%s', " $$clocks | sed 's/, $$//')]"; fi; \
	  if [ $$(echo $$clocks | wc -w) -gt 1 ]; then echo "control_rule: off"; fi; \
	  echo "hints: ['net/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(UNIT_EQUIV_THREADS)"; } > $(UNIT_EQUIV_DIR)/$*/job.yaml
	cd $$(realpath $(UNIT_EQUIV_DIR)/$*) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -n 5 equiv.log; test $$status -eq 0 || { echo "unit-equiv $*: FAIL (exit $$status)"; exit 1; }
	@echo "unit-equiv $*: PASS"
