# ============================================================================
# idu_tile_r16.toml
# Sign-off configuration of the release 1.6 tile, which is release 1.5's
# ============================================================================

include = ["signoff/idu_tile.limits.toml", "signoff/idu_tile_ports.toml", "signoff/idu_power_window.toml", "signoff/idu_tile_r16_faults.toml"]
design  = "designs/idu_tile_r16.json"

[files]
synth = "build/metal/synth/idu_tile/synth.v"
def   = "build/metal/tile/idu_tile.def"
gds   = "build/metal/tile/idu_tile.gds"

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

# release 1.4's routed tile
[frozen]
start  = "build/tile/idu_tile.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "E4 is a metal-only change: spare cells of release 1.4 are rewired, and every cell and fill keeps its master and place. The tile's grid shares M1, M2, M5 and M6 with its signals, so no layer is held whole; the GDS comparison lists the masks that changed"

# metal-only targets (Specification, section 13)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
