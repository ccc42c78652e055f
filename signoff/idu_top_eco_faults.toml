# ============================================================================
# idu_top_eco_faults.toml
# Faults planted in the release 1.3 top
# ============================================================================

# E1: one bit of the prefetch type test inverted
[[fault]]
name  = "prefetch_type_bit"
patch = "eco/faults/prefetch_type_bit.patch"
fails = "bench"

# E3: a wrong ID bit
[[fault]]
name  = "id_revision_bit"
patch = "eco/faults/id_revision_bit.patch"
fails = "bench"

# DR-21: tile 6's cand1 uop2 taken from cand0
[[fault]]
name  = "select_cand1_swap"
patch = "eco/faults/select_cand1_swap.patch"
fails = "bench"

# DR-26: code 6 of tile 7 lost in rename slot 3
[[fault]]
name  = "select_term_slot3_tile7"
patch = "eco/faults/select_term_slot3_tile7.patch"
fails = "bench"
