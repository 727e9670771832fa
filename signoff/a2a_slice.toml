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

# Header bits that the slice has no use for
[[allow]]
what = "unread_input"
names = ["rx_tuser[4]", "rx_tuser[5]"]
reason = "the top two bits of a received chunk's source peer name the slice itself, since the spine steers every chunk to the slice that owns its peer"

[[allow]]
what = "unread_input"
names = ["rx_tuser[6]", "rx_tuser[7]", "rx_tuser[8]", "rx_tuser[9]"]
reason = "the beat index of a received beat is not read, because the beats of a chunk arrive in order on one lane and the receive stager counts them itself"

[[allow]]
what = "unread_input"
names = ["gw_beats[4]"]
reason = "a chunk has 1 to 16 beats and the packer keeps the last beat index, beats minus one, in four bits, so bit 4 carries nothing that the other bits do not"
