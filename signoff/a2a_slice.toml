# Chomutov-A2A slice sign-off
include = "signoff/a2a_slice.limits.toml"
design = "designs/a2a_slice.json"

[files]
synth = "build/synth/a2a_slice/netlist.v"
def = "build/pnr/a2a_slice/5_final.def"
gds = "build/pnr/a2a_slice/5_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/a2a_slice/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/a2a_slice/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/a2a_slice/shift.sdc"]

# Port budgets of the hardened slice: 60% of the period outside, for the top's wire to the pin
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow; the RTL has the scan ports with test_so tied low"
