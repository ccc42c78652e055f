# Plecotus-IDU decode tile: the specification's limits.
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000 cells

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz core clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.8              # tile share of 2.4% at workload power (3% at 1.25 times peak)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"        # outline of release 1.2: 42.282 x 63.450 um, 1.5:1 at 62% placed utilization
max = 2682.80
