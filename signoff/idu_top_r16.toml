# ============================================================================
# idu_top_r16.toml
# Sign-off configuration of the release 1.6 top
# ============================================================================

include = ["signoff/idu_top.limits.toml", "signoff/idu_top_ports.toml", "signoff/idu_top_power.toml", "signoff/idu_power_window.toml", "signoff/idu_top_r16_faults.toml"]
design  = "designs/idu_top_r16.json"

[files]
synth = "build/r16/synth/idu_top/synth.v"
def   = "build/r16/top/final.def"
gds   = "build/r16/top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/idu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/idu_top_shift.sdc"]

# hardened decode tile, release 1.5's
[[macro]]
name = "idu_tile"
lef    = "build/metal/tile/idu_tile.lef"
gds    = "build/metal/tile/idu_tile.gds"
lib    = { slow = "build/metal/tile/idu_tile_slow.lib", typical = "build/metal/tile/idu_tile_typical.lib", fast = "build/metal/tile/idu_tile_fast.lib" }
report = "build/signoff/idu_tile_r16/report.json"

# scan insertion
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_tile*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, which also joins the tiles' chains to the top's"

# APB inputs without a load
[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the slave decodes a transfer in its setup phase and answers with a registered apb_pready in the access phase, so apb_penable carries nothing it needs, and no register field lies above bit 3 of apb_pwdata (Interface, section 3)"

# clock-domain crossings (Specification, section 5.2.1)
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_apb.config_request", "u_config.u_apb.count_request", "u_config.u_core.config_acknowledge", "u_config.u_core.count_acknowledge", "u_config.u_core.core_running"]
reason = "handshake requests, acknowledges and the core-running status, each through a two-flop idu_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_apb.config_fuse_en", "u_config.u_apb.config_crack_mode", "u_config.u_apb.count_select", "u_config.u_apb.count_clear", "u_config.u_core.count_snapshot"]
reason = "held data, stable from before its request rises until the acknowledge is seen, and loaded under an enable that follows the synchronized request or acknowledge of its own transfer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously and released through idu_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode both reset synchronizers pass their pins straight through, so scan capture can drive the resets from the pins"

