rtl/a2a_pkg.sv
rtl/lib/reset_sync.sv
rtl/lib/sync_cell.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_256x64.sv
tb/models/fakeram_256x64.sv
rtl/spine/skid_reg.sv
rtl/spine/apb_bridge.sv
rtl/spine/csr.sv
rtl/spine/table_collar.sv
rtl/spine/table_store.sv
rtl/spine/mult_stage.sv
rtl/spine/slice_walker.sv
rtl/spine/walker.sv
rtl/spine/rx_steer.sv
rtl/spine/lane_pipes.sv
rtl/spine/mbist_ctrl.sv
rtl/spine/a2a_spine.sv
tests/unit/spine_smoke/spine_smoke_tb.sv
