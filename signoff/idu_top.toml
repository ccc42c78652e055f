# ============================================================================
# idu_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/idu_top.limits.toml", "signoff/idu_top_ports.toml", "signoff/idu_top_power.toml"]
design  = "design.json"

[files]
synth = "build/synth/idu_top/synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/idu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/idu_top_shift.sdc"]

# hardened decode tile
[[macro]]
name = "idu_tile"
lef  = "build/tile/idu_tile.lef"
gds  = "build/tile/idu_tile.gds"
lib  = { slow = "build/tile/idu_tile_slow.lib", typical = "build/tile/idu_tile_typical.lib", fast = "build/tile/idu_tile_fast.lib" }

# scan insertion
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
