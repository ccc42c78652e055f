# ============================================================================
# sim.mk
# Simulator targets: four-state reset run and unit tests
# ============================================================================

POPPY          ?= poppy
POPPY_THREADS  ?= 1
SIM_BUILD      ?= build/config

# RTL as design.json lists it, so the runs follow the sign-off file set.
SIM_RTL        := $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# The kit has no Verilog models of the LVT cells that the RTL instantiates.
SIM_CELLS      := $(wildcard tests/xprop/*_ASAP7_75t_L.sv)

POPPY_SIM      := $(POPPY) sim --threads $(POPPY_THREADS) --timescale 1ps/1ps

.PHONY: xprop unit-config unit-tile metal-unit-config metal-unit-tile r16-unit-config r16-unit-tile

# ============================================================================
# Four-state reset simulation of idu_top
# ============================================================================

xprop:
	@mkdir -p $(SIM_BUILD)
	$(POPPY_SIM) --top idu_xprop_tb $(SIM_RTL) $(SIM_CELLS) tests/xprop/idu_xprop_tb.sv > $(SIM_BUILD)/xprop.log 2>&1 \
	  || { tail -n 30 $(SIM_BUILD)/xprop.log; echo "xprop: FAIL"; exit 1; }
	@grep -q '^XPROP PASS' $(SIM_BUILD)/xprop.log \
	  || { tail -n 30 $(SIM_BUILD)/xprop.log; echo "xprop: FAIL, no pass line"; exit 1; }
	@echo "xprop: PASS"

# ============================================================================
# Unit test of the configuration block
# ============================================================================

# clk and pclk periods in ps, and a seed; the first is the specified pair
UNIT_CONFIG_RUNS := 1176:10000:1 1176:10000:2 1176:9990:3 500:10000:4 3300:10000:5 \
                    1000:7300:6 9100:10000:7 13000:10000:8 25000:10000:9

# random two-state start of the block, at the specified clocks
UNIT_CONFIG_RANDOM_SEEDS := 11 12 13
UNIT_CONFIG_RANDOM       = --two-state=random:$$seed --two-state-module idu_config --two-state-module idu_clock_reset

# sources under a root: the checkout, or release 1.3's patched copy
UNIT_CONFIG_FILES = $(addprefix $(1)/,rtl/idu_sync.sv rtl/idu_reset_sync.sv rtl/idu_clock_mux.sv \
                      rtl/idu_clock_reset.sv rtl/idu_clock_gate.sv rtl/idu_config_counter.sv \
                      rtl/idu_config_core.sv rtl/idu_apb_slave.sv rtl/idu_config.sv) \
                    $(SIM_CELLS) $(1)/tests/unit/config/idu_config_tb.sv

# Every clock pair and random start must pass, and so must the counter
# saturation test, whose own pass line is checked as well.
# $(1) source root, $(2) log folder, $(3) target name
define unit_config_runs
	@mkdir -p $(2)
	@for run in $(UNIT_CONFIG_RUNS) $(foreach seed,$(UNIT_CONFIG_RANDOM_SEEDS),random:$(seed)); do \
	  clk=$${run%%:*}; rest=$${run#*:}; pclk=$${rest%%:*}; seed=$${rest#*:}; \
	  if [ $$clk = random ]; then \
	    name="random start $$seed"; log=$(2)/unit_random_$$seed.log; \
	    options="$(UNIT_CONFIG_RANDOM)"; \
	  else \
	    name="clk $$clk ps, pclk $$pclk ps"; log=$(2)/unit_$${clk}_$${pclk}_$${seed}.log; \
	    options="+clk_ps=$$clk +pclk_ps=$$pclk"; \
	  fi; \
	  $(POPPY_SIM) --top idu_config_tb --seed $$seed $$options $(call UNIT_CONFIG_FILES,$(1)) +seed=$$seed > $$log 2>&1 \
	    && grep -q '^UNIT PASS' $$log && grep -q '^saturation: PASS' $$log \
	    || { grep -m 10 '^FAIL' $$log; grep '^saturation:' $$log; tail -n 5 $$log; \
	         echo "$(3): FAIL at $$name, log $$log"; exit 1; }; \
	  echo "$(3): $$name: $$(grep '^saturation:' $$log), $$(grep 'longest wait' $$log)"; \
	done
	@echo "$(3): PASS"
endef

unit-config:
	$(call unit_config_runs,.,$(SIM_BUILD),unit-config)

# Release 1.5's patched sources, for its sign-off faults
METAL_UNIT_SRC   ?= build/metal/src
METAL_UNIT_BUILD ?= build/metal/unit

metal-unit-config: $(METAL_UNIT_SRC)/applied.txt
	$(call unit_config_runs,$(METAL_UNIT_SRC),$(METAL_UNIT_BUILD),metal-unit-config)

# Release 1.6's patched sources, for CI and its sign-off faults
R16_UNIT_SRC   ?= build/r16/src
R16_UNIT_BUILD ?= build/r16/unit

r16-unit-config: $(R16_UNIT_SRC)/applied.txt
	$(call unit_config_runs,$(R16_UNIT_SRC),$(R16_UNIT_BUILD),r16-unit-config)

# ============================================================================
# Unit test of the decode tile against the reference model
# ============================================================================

UNIT_TILE_SEEDS := 1 2 3
UNIT_TILE_ROWS  ?= 3000
UNIT_TILE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/idu_tile.json"))["files"]))')

# $(1) source root, $(2) log folder, $(3) target name
define unit_tile_runs
	@mkdir -p $(2)
	@for seed in $(UNIT_TILE_SEEDS); do \
	  log=$(2)/tile_$$seed.log; \
	  $(POPPY_SIM) --top idu_tile_unit_tb --seed $$seed $(1)/model/idu_model.sv $(1)/tests/unit/decode/idu_tile_unit_tb.sv \
	    $(wildcard $(addprefix $(1)/,$(UNIT_TILE_RTL))) $(SIM_CELLS) +seed=$$seed +rows=$(UNIT_TILE_ROWS) > $$log 2>&1 \
	    && grep -q '^UNIT PASS' $$log \
	    || { tail -n 20 $$log; echo "$(3): FAIL at seed $$seed"; exit 1; }; \
	done
	@log=$(2)/bitmask.log; \
	  $(POPPY_SIM) --top idu_bitmask_unit_tb --seed 1 $(1)/model/idu_model.sv $(1)/tests/unit/decode/idu_bitmask_unit_tb.sv \
	    $(1)/rtl/idu_dec_bitmask.sv > $$log 2>&1 \
	    && grep -q '^UNIT PASS' $$log \
	    || { tail -n 20 $$log; echo "$(3): FAIL in the bitmask test"; exit 1; }
	@echo "$(3): PASS"
endef

unit-tile:
	$(call unit_tile_runs,.,build/unit,unit-tile)

metal-unit-tile: $(METAL_UNIT_SRC)/applied.txt
	$(call unit_tile_runs,$(METAL_UNIT_SRC),$(METAL_UNIT_BUILD),metal-unit-tile)

r16-unit-tile: $(R16_UNIT_SRC)/applied.txt
	$(call unit_tile_runs,$(R16_UNIT_SRC),$(R16_UNIT_BUILD),r16-unit-tile)
