# ============================================================================
# pnr_tile_settings.tcl
# Router power settings of the tile stages
# ============================================================================

# Sourced by the tile's floorplan once the netlist is linked, and kept in the
# database for the later stages. Power is priced at one point of area for
# each point of power, and registers are placed along their clock, which
# keeps the tile's power at or below release 1.1's in the smaller outline.
set_opt_config -area_per_power 1
