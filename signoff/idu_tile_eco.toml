# ============================================================================
# idu_tile_eco.toml
# Sign-off configuration of the release 1.3 tile ECO
# ============================================================================

include = ["signoff/idu_tile.limits.toml", "signoff/idu_power_window.toml", "signoff/idu_tile_ports.toml", "signoff/idu_tile_eco_faults.toml"]
design  = "designs/idu_tile_eco.json"

[files]
synth = "build/eco/synth/idu_tile/synth.v"
def   = "build/eco/tile/idu_tile.def"
gds   = "build/eco/tile/idu_tile.gds"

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

# release 1.2's routed tile
[frozen]
start  = "build/release-1.2/tile/idu_tile.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "E1 is an all-layer ECO on the frozen tile: new cells go into free sites and no cell of release 1.2 moves"

# ECO targets (Specification, section 11.3)
[[goal]]
figure = "cells_added"
max    = 50

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200
