# ============================================================================
# idu_tile_faults.toml
# Faults planted in the decode tile
# ============================================================================

# prefetch hint: one bit of the type test inverted
[[fault]]
name  = "prefetch_type_bit"
patch = "tests/faults/prefetch_type_bit.patch"
fails = "bench"
