# ============================================================================
# idu_tile_eco_faults.toml
# Faults planted in the release 1.3 tile
# ============================================================================
