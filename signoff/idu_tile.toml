# ============================================================================
# idu_tile.toml
# Sign-off configuration of the decode tile
# ============================================================================

include = ["signoff/idu_tile.limits.toml", "signoff/idu_power_window.toml", "signoff/idu_tile_ports.toml", "signoff/idu_tile_faults.toml"]
design  = "designs/idu_tile.json"

[files]
synth = "build/synth/idu_tile/synth.v"
def   = "build/tile/idu_tile.def"
gds   = "build/tile/idu_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/idu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/idu_tile_shift.sdc"]

# scan insertion
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# test port
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile holds no reset synchronizer or test clock mux, so test_mode has no load in it; the port keeps the tile's test interface the same as the top's"
