# ============================================================================
# idu_top_faults.toml
# Faults planted in the top level
# ============================================================================

# prefetch hint: one bit of the type test inverted
[[fault]]
name  = "prefetch_type_bit"
patch = "tests/faults/prefetch_type_bit.patch"
fails = "bench"

# ID register: a wrong revision bit
[[fault]]
name  = "id_revision_bit"
patch = "tests/faults/id_revision_bit.patch"
fails = "bench"

# DR-21: tile 6's cand1 uop2 taken from cand0
[[fault]]
name  = "select_cand1_swap"
patch = "tests/faults/select_cand1_swap.patch"
fails = "bench"

# DR-26: code 6 of tile 7 lost in rename slot 3
[[fault]]
name  = "select_term_slot3_tile7"
patch = "tests/faults/select_term_slot3_tile7.patch"
fails = "bench"

# counter saturation one count early, at a sum of 0xFFFFFFFE
[[fault]]
patch   = "tests/faults/counter_saturation_off_by_one.patch"
command = "make unit-config"
says    = "saturation: FAIL"

# counter wraps to 0 at a sum of exactly 0x100000000
[[fault]]
patch   = "tests/faults/counter_saturation_late_by_one.patch"
command = "make unit-config"
says    = "saturation: FAIL"
