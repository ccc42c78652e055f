# ============================================================================
# equiv_top.mk
# Equivalence of the synthesized top netlist with the RTL
# ============================================================================

EQUIV_TOP_DIR     ?= build/equiv/idu_top
EQUIV_TOP_NETLIST ?= build/synth/idu_top/synth.v
EQUIV_TOP_RTL     ?= $(RTL_FILES)
EQUIV_TOP_THREADS ?= 4
EQUIV_TOP_BUDGET  ?= 3600
# A routed netlist drives the tiles' scan inputs from the top's chains,
# where the RTL ties them low; with 1 the netlist copy ties them low too.
EQUIV_TOP_TILE_SCAN_TIED ?= 0

.PHONY: top-equiv

# The tiles are boxes, compared at their pins. Both clocks are listed, and
# with two clocks the pulse and crossing guards have to be off, so the pass
# says nothing of glitches or crossings. The scan outputs are taken off the
# reference and off a copy of the netlist because the chains are stitched
# only in the layout. The synthesis stages are not given as hints, since the
# checker drops every stage in which idu_tile is defined nowhere. Only exit 0
# is a pass.
top-equiv: $(EQUIV_TOP_NETLIST)
	rm -rf $(EQUIV_TOP_DIR)
	mkdir -p $(EQUIV_TOP_DIR)/ref $(EQUIV_TOP_DIR)/net
	gatesyn ref --top idu_top --blackbox idu_tile $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_TOP_DIR)/ref/findings.txt -o $(EQUIV_TOP_DIR)/ref/ref.v $(EQUIV_TOP_RTL) \
	  > $(EQUIV_TOP_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_TOP_DIR)/ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput(\s+\[[^\]]*\])?\s+scan_out;/wire$$1 scan_out;/' \
	  $(EQUIV_TOP_NETLIST) > $(EQUIV_TOP_DIR)/net/idu_top.v
	! grep -qE '^\s*output(\s+\[[^]]*\])?\s+scan_out;' $(EQUIV_TOP_DIR)/net/idu_top.v \
	  || { echo "top-equiv: scan_out is still a port of the netlist copy"; exit 1; }
	if [ "$(EQUIV_TOP_TILE_SCAN_TIED)" = 1 ]; then \
	  tied=$$(perl -0pi -e '$$n += s/\.scan_in\(\{[^}]*\}\)/.scan_in(4\x27b0000)/g; END { print $$n + 0 }' $(EQUIV_TOP_DIR)/net/idu_top.v); \
	  test "$$tied" = 8 || { echo "top-equiv: tied the scan inputs of $$tied tiles, not 8"; exit 1; }; \
	fi
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/idu_top.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'idu_top'"; \
	  echo "verilog_design2_top: 'idu_top'"; \
	  echo "liberty_files: [$$(echo $(EQUIV_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(EQUIV_TOP_BUDGET)"; \
	  echo "threads: $(EQUIV_TOP_THREADS)"; } > $(EQUIV_TOP_DIR)/job.yaml
	cd $$(realpath $(EQUIV_TOP_DIR)) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -n 5 equiv.log; test $$status -eq 0 || { echo "top-equiv: FAIL (exit $$status)"; exit 1; }
	@echo "top-equiv: PASS"
