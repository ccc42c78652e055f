# ============================================================================
# idu_top_metal_faults.toml
# Faults planted in the release 1.5 top
# ============================================================================

# E4: marker lost on the literal form
[[fault]]
name  = "marker_missing_literal"
patch = "eco/metal/faults/marker_missing_literal.patch"
fails = "bench"

# E4: marker on prefetches of type 10
[[fault]]
name  = "marker_on_type10"
patch = "eco/metal/faults/marker_on_type10.patch"
fails = "bench"

# E4: marker on HINT instructions
[[fault]]
name  = "marker_on_hint"
patch = "eco/metal/faults/marker_on_hint.patch"
fails = "bench"

# E5: release 1.4's ID
[[fault]]
name  = "id_release_1_4"
patch = "eco/metal/faults/id_release_1_4.patch"
fails = "bench"

# E5: a wrong ID bit
[[fault]]
name  = "id_revision_bit"
patch = "eco/metal/faults/id_revision_bit.patch"
fails = "bench"

# E1: one bit of the prefetch type test inverted
[[fault]]
name  = "prefetch_type_bit"
patch = "eco/metal/faults/prefetch_type_bit.patch"
fails = "bench"

# DR-21: tile 6's cand1 uop2 taken from cand0
[[fault]]
name  = "select_cand1_swap"
patch = "eco/metal/faults/select_cand1_swap.patch"
fails = "bench"

# DR-26: code 6 of tile 7 lost in rename slot 3
[[fault]]
name  = "select_term_slot3_tile7"
patch = "eco/metal/faults/select_term_slot3_tile7.patch"
fails = "bench"

# counter saturation one count early, at a sum of 0xFFFFFFFE
[[fault]]
patch   = "eco/metal/faults/counter_saturation_off_by_one.patch"
command = "make -o build/metal/src/applied.txt metal-unit-config"
says    = "saturation: FAIL"

# counter wraps to 0 at a sum of exactly 0x100000000
[[fault]]
patch   = "eco/metal/faults/counter_saturation_late_by_one.patch"
command = "make -o build/metal/src/applied.txt metal-unit-config"
says    = "saturation: FAIL"
