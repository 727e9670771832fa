# Chomutov-A2A slice: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the 27,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.941              # 1.0625 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze from 53% utilization: 123.552 x 185.760 um
max = 22952
