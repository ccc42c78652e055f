# ============================================================================
# idu_tile_r16_faults.toml
# Faults planted in the release 1.6 tile
# ============================================================================

# E4: marker lost on the literal form
[[fault]]
name  = "marker_missing_literal"
patch = "eco/release_1_6/faults/marker_missing_literal.patch"
fails = "bench"

# E4: marker on prefetches of type 10
[[fault]]
name  = "marker_on_type10"
patch = "eco/release_1_6/faults/marker_on_type10.patch"
fails = "bench"

# E4: marker on HINT instructions
[[fault]]
name  = "marker_on_hint"
patch = "eco/release_1_6/faults/marker_on_hint.patch"
fails = "bench"

# E1: one bit of the prefetch type test inverted
[[fault]]
name  = "prefetch_type_bit"
patch = "eco/release_1_6/faults/prefetch_type_bit.patch"
fails = "bench"
