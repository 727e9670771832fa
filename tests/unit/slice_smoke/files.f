rtl/a2a_pkg.sv
tb/models/fakeram_256x64.sv
rtl/lib/sram_256x64.sv
rtl/lib/clock_gate.sv
rtl/slice/port_skid.sv
rtl/slice/lowest_set48.sv
rtl/slice/round_robin16.sv
rtl/slice/slice_port_regs.sv
rtl/slice/tx_gather.sv
rtl/slice/tx_packer.sv
rtl/slice/rx_stager.sv
rtl/slice/rx_window.sv
rtl/slice/rx_scatter.sv
rtl/slice/stage_arbiter.sv
rtl/slice/stage_write_port.sv
rtl/slice/stage_read_port.sv
rtl/slice/stage_bank.sv
rtl/slice/stage_xbar.sv
rtl/slice/slice_bist.sv
rtl/slice/a2a_slice.sv
tests/unit/slice_smoke/slice_smoke_tb.sv
