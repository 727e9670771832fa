# Chomutov-A2A top sign-off
include = ["signoff/a2a_top.limits.toml", "signoff/a2a_top.feeds.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/a2a_top/netlist.v"
def = "build/pnr/a2a_top/5_final.def"
gds = "build/pnr/a2a_top/5_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "a2a_slice"
lef = "build/pnr/a2a_slice/a2a_slice.lef"
gds = "build/pnr/a2a_slice/5_final.gds"
lib = { slow = "build/views/a2a_slice/nominal/a2a_slice_ss.lib", typical = "build/views/a2a_slice/nominal/a2a_slice_tt.lib", fast = "build/views/a2a_slice/nominal/a2a_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/a2a_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/a2a_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/a2a_top/shift.sdc"]

# Port budgets that the specification's limits leave open
# Scan ports are idle outside shift, and the functional ports keep their budgets in shift.
[[timing.port]]
name = "test_si*"
modes = ["func", "bist"]
input_ns = [0.0, 0.094]

[[timing.port]]
name = "test_so*"
modes = ["func", "bist"]
output_ns = [0.0, 0.094]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "net_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan enable is held at the scan flops in shift and reaches the clock gates from its port,
# so it takes the scan ports' budget there
[[timing.port]]
name = "test_se"
modes = ["shift"]
input_ns = [0.0, 4.0]

# Resets and the APB crossing
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core reset input, asynchronous to both clocks; it clears the core and APB-side core reset synchronizers at once, and each releases through two flops"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
reason = "APB reset input, asynchronous to both clocks; it clears the APB reset synchronizer at once, which releases through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_apb_bridge.req_toggle"]
reason = "APB request toggle into the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_apb_bridge.ack_toggle"]
reason = "core acknowledge toggle into the APB domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb_bridge.hold_write", "u_spine.u_apb_bridge.hold_addr", "u_spine.u_apb_bridge.hold_wdata"]
reason = "APB request held stable from the toggle until the acknowledge; the core loads it when the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb_bridge.core_error", "u_spine.u_apb_bridge.core_rdata"]
reason = "core response held stable after the acknowledge toggle; the APB side loads it only once the synchronized acknowledge equals its request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_apb_bridge.core_up"]
reason = "the APB side's copy of the core reset state, a level that changes only around a core reset, into the core domain through a two-flop synchronizer; the core takes requests only once it is high"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch between the APB-clocked head of spine chain 0 and its core-clocked flops, transparent while the APB clock is low, so that the core flops take the head's bit one half cycle later in shift"

# Power at the signed-off clocks: the table load runs at the APB clock's 10 ns too, and the
# window starts once the table is loaded, so that it holds the traffic
[power]
workload = "test=workload +slow_table_load"
from_ns = "table_loaded_ns"

# The feed points are a generated file, rebuilt from the floorplan by make signoff-feeds-check
[[rebuilt]]
committed = "signoff/a2a_top.feeds.toml"
built = "build/feeds/a2a_top.feeds.toml"

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow; the RTL has the scan ports with test_so tied low"
