# ============================================================================
# idu_top_ports.toml
# Top port budgets beyond the locked ones
# ============================================================================

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0, 0.47]
output_ns = [0, 0.59]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0, 0.47]
output_ns = [0, 0.59]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rename_*"
modes = ["shift"]
input_ns = [0, 0.53]
output_ns = [0, 0.59]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
