# ============================================================================
# idu_top_r16_faults.toml
# Faults planted in the release 1.6 top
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

# E5: release 1.4's ID
[[fault]]
name  = "id_release_1_4"
patch = "eco/release_1_6/faults/id_release_1_4.patch"
fails = "bench"

# E5: a wrong ID bit
[[fault]]
name  = "id_revision_bit"
patch = "eco/release_1_6/faults/id_revision_bit.patch"
fails = "bench"

# E1: one bit of the prefetch type test inverted
[[fault]]
name  = "prefetch_type_bit"
patch = "eco/release_1_6/faults/prefetch_type_bit.patch"
fails = "bench"

# DR-21: tile 6's cand1 uop2 taken from cand0
[[fault]]
name  = "select_cand1_swap"
patch = "eco/release_1_6/faults/select_cand1_swap.patch"
fails = "bench"

# DR-26: code 6 of tile 7 lost in rename slot 3
[[fault]]
name  = "select_term_slot3_tile7"
patch = "eco/release_1_6/faults/select_term_slot3_tile7.patch"
fails = "bench"

# counter saturation one count early, at a sum of 0xFFFFFFFE
[[fault]]
patch   = "eco/release_1_6/faults/counter_saturation_off_by_one.patch"
command = "make -o build/r16/src/applied.txt r16-unit-config"
says    = "saturation: FAIL"

# counter wraps to 0 at a sum of exactly 0x100000000
[[fault]]
patch   = "eco/release_1_6/faults/counter_saturation_late_by_one.patch"
command = "make -o build/r16/src/applied.txt r16-unit-config"
says    = "saturation: FAIL"

# D1: PENDING not qualified by the core status
[[fault]]
name  = "pending_unqualified"
patch = "eco/release_1_6/faults/pending_unqualified.patch"
fails = "bench"

# D2: rename_valid without the core reset gate
[[fault]]
name  = "rename_valid_ungated"
patch = "eco/release_1_6/faults/rename_valid_ungated.patch"
fails = "bench"

# D2: rename_slot_valid without the core reset gate
[[fault]]
name  = "rename_slot_valid_ungated"
patch = "eco/release_1_6/faults/rename_slot_valid_ungated.patch"
fails = "bench"

# D3: sure pairs only in slots 2k and 2k + 1
[[fault]]
name  = "pairs_even_slots"
patch = "eco/release_1_6/faults/pairs_even_slots.patch"
fails = "bench"

# D3: TST (immediate) pairs not counted
[[fault]]
name  = "tst_immediate_uncounted"
patch = "eco/release_1_6/faults/tst_immediate_uncounted.patch"
fails = "bench"

# D3: TST (immediate) counted with a reserved bitmask immediate
[[fault]]
name  = "tst_reserved_counted"
patch = "eco/release_1_6/faults/tst_reserved_counted.patch"
fails = "bench"
