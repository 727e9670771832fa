# Chomutov-A2A top after the reset engineering change: the specification's limits for the spine and its four slices
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling for the spine's own cells: twice the 17,000-cell estimate

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.941           # crossings and asynchronous inputs: one core clock period at most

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

[[timing.clock]]
name = "apb_clk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "host_*"                # DMA engine, adjacent
modes = ["func", "bist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "net_*"                 # MAC, across the die
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
load_ff = 10

[[timing.port]]
name = "apb_p*"                # 4 ns of the 10 ns APB period
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_si*"              # scan data, 4 ns of the 10 ns shift period
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "test_so*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_cycles_per_kbeat"   # slowest slice and network direction, uniform all-to-all workload
max = 1333

[[goal]]
figure = "die_area_um2"        # die fixed at RTL freeze: 317.952 x 419.040 um around the slice outline
max = 133235
