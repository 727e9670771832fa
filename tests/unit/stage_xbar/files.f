rtl/a2a_pkg.sv
tb/models/fakeram_256x64.sv
rtl/lib/sram_256x64.sv
rtl/lib/clock_gate.sv
rtl/slice/stage_arbiter.sv
rtl/slice/stage_write_port.sv
rtl/slice/stage_read_port.sv
rtl/slice/stage_bank.sv
rtl/slice/stage_xbar.sv
rtl/slice/slice_bist.sv
tests/unit/stage_xbar/stage_xbar_tb.sv
