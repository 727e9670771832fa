# Slice layout settings

set design a2a_slice

# Floorplan
set utilization_target 0.53
set height_per_width 1.5
set core_margin 1.08
set sram_master fakeram_256x64
set pin_channel 10.0
set back_to_back_gap 2.16
# Open an escape gap between the two SRAM rows for the bank registers, which makes the block
# about 130 um tall, and leave the pin channels mostly to the router
set escape_gap 46.0
set pin_channel_density 40
set macro_halo 1.08

# Pins, north to south on the spine-facing edge
set pin_layer M4
set pin_groups {
  host    {gd_* wr_*}
  control {rst_n bg_* cm_* dk_* gw_* sa_* sr_* pc_* op_* st_* err_clear ci_* co_*}
  test    {mb_* test_*}
  network {tx_* rx_*}
}
set pin_group_gap 2.0
set clock_port core_clk
set clock_pin_keepout 1.0

# Power grid
set rail_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set supply_pin_layer M5

# Scan
set scan_chains 12
set scan_port_offset 0
set scan_head_clock ""

# Register name of a synchronizer's first stage, which must never end a chain
set synchronizer_first_stage {*_sync.stage$*}

# Routing
set min_routing_layer M2
set max_routing_layer M5

# Placement
set place_density 0.60
