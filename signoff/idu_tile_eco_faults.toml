# ============================================================================
# idu_tile_eco_faults.toml
# Faults planted in the release 1.3 tile
# ============================================================================

# E1: one bit of the prefetch type test inverted
[[fault]]
name  = "prefetch_type_bit"
patch = "eco/faults/prefetch_type_bit.patch"
fails = "bench"
