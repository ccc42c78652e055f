# ============================================================================
# Makefile
# Plecotus-IDU build targets
# ============================================================================

SHELL := /bin/bash

-include tools/*.mk
-include flow/top/top.mk
-include tb/bench.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: tile-synth top-synth

tile-synth: build/synth/idu_tile/synth.v
top-synth:  build/synth/idu_top/synth.v

# ----------------------------------------------------------------------------
# Tile layout
# ----------------------------------------------------------------------------

.PHONY: tile-floorplan tile-place tile-early

tile-floorplan: build/tile/1_floorplan.odb
tile-place:     build/tile/2_place.odb

tile-early: build/tile/2_place.odb
	signoff run signoff/idu_tile.toml --early build/tile/2_place.def --out build/signoff-early/idu_tile
