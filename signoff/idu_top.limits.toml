# Plecotus-IDU top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the planned 18,000 cells of the top's own logic

[timing]
max_delay_ns = 1.176           # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz core clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # 100 MHz APB clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]       # fetch_ready takes the micro-op output budget
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rename_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 1.6              # top share of 2.4% at workload power (3% at 1.25 times peak)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_uops_per_kilocycle"          # peak workload, micro-ops out per 1000 cycles
min = 8000

[[goal]]
figure = "bench_instructions_per_kilocycle"  # no-crack run, instructions in per 1000 cycles
min = 8000

[[goal]]
figure = "bench_latency_cycles"              # bundle input register to rename output register
max = 8

[[goal]]
figure = "die_area_um2"                      # die of release 1.2: 157.680 x 301.860 um
max = 47597.30
