# ============================================================================
# idu_top_eco_counter.toml
# Counter saturation faults of the release 1.3 top
# ============================================================================

# saturation one count early, at a sum of 0xFFFFFFFE
[[fault]]
patch   = "eco/faults/counter_saturation_off_by_one.patch"
command = "make -o build/eco/src/applied.txt eco-unit-config"
says    = "saturation: FAIL"

# wrap to 0 at a sum of exactly 0x100000000
[[fault]]
patch   = "eco/faults/counter_saturation_late_by_one.patch"
command = "make -o build/eco/src/applied.txt eco-unit-config"
says    = "saturation: FAIL"
