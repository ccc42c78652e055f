# ============================================================================
# bench.mk
# Testbench build and single runs in the simulator
# ============================================================================

BENCH_DIR     ?= build/bench
BENCH_JOBS    ?= 4
BENCH_PERIOD  ?= 1.176
BENCH_ARGS    ?= +test=workload
# The kit ships Verilog for its RVT cells only, so the LVT cells that the
# wrappers instantiate take the models of the four-state reset simulation.
BENCH_MODELS  ?= $(wildcard tests/xprop/*_ASAP7_75t_L.sv)

BENCH_RTL     := $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(BENCH_DIR)/obj/Vidu_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module idu_tb --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1

.PHONY: bench-build bench-run
bench-build: $(BENCH_DIR)/obj/Vidu_tb

# ----------------------------------------------------------------------------
# One run, from the project's root
# ----------------------------------------------------------------------------

bench-run: $(BENCH_DIR)/obj/Vidu_tb
	$(BENCH_DIR)/obj/Vidu_tb $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD)
