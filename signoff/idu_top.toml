# ============================================================================
# idu_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/idu_top.limits.toml"
design  = "design.json"

[files]
synth = "build/top/synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/idu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/idu_top_shift.sdc"]
