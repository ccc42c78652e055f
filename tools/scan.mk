# ============================================================================
# scan.mk
# Simulator run of the scan shift testbench
# ============================================================================

SCAN_SIMULATOR ?= poppy

# $(1) folder that scripts/scan_sim prepared. Timing checks are off, because
# the netlist runs with zero delays.
define scan_simulate
	$(SCAN_SIMULATOR) sim --threads 1 -nospecify --timescale 1ns/1ps -f $(1)/sources.f --top scan_shift_tb \
	  > $(1)/sim.log 2>&1 || { tail -n 20 $(1)/sim.log; echo "scan_sim: FAIL, the simulation did not pass (see $(1)/sim.log)"; exit 1; }
endef
