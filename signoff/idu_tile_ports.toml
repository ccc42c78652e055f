# ============================================================================
# idu_tile_ports.toml
# Tile boundary budgets of the specification
# ============================================================================

[[timing.port]]
name = "cand*"
modes = ["func"]
output_ns = [0, 0.791]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "pair_cand"
modes = ["func"]
output_ns = [0, 0.941]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "uop_count*"
modes = ["func"]
output_ns = [0, 0.941]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "crack"
modes = ["func"]
output_ns = [0, 0.941]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "take_pop*"
modes = ["func"]
input_ns = [0.06, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "take_load"
modes = ["func"]
input_ns = [0.06, 0.975]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "instr*"
modes = ["func"]
input_ns = [0.03, 0.91]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "next_*"
modes = ["func"]
input_ns = [0.03, 0.91]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "bundle_pc*"
modes = ["func"]
input_ns = [0.03, 0.91]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "fuse_first"
modes = ["func"]
input_ns = [0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "fuse_second"
modes = ["func"]
input_ns = [0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cand*"
modes = ["shift"]
output_ns = [0, 0.791]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "pair_cand"
modes = ["shift"]
output_ns = [0, 0.941]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "uop_count*"
modes = ["shift"]
output_ns = [0, 0.941]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "crack"
modes = ["shift"]
output_ns = [0, 0.941]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "take_pop*"
modes = ["shift"]
input_ns = [0.06, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "take_load"
modes = ["shift"]
input_ns = [0.06, 0.975]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "instr*"
modes = ["shift"]
input_ns = [0.03, 0.91]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "next_*"
modes = ["shift"]
input_ns = [0.03, 0.91]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "bundle_pc*"
modes = ["shift"]
input_ns = [0.03, 0.91]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "fuse_first"
modes = ["shift"]
input_ns = [0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "fuse_second"
modes = ["shift"]
input_ns = [0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
