# Top layout settings

set design a2a_top

# Floorplan
set slice_master a2a_slice
set edge_margin_x 5.184
set edge_margin_y 4.32
set spine_width 50.112
set slice_channel 8.64
set slice_halo 1.08
set slice_places {
  u_slice0 {west north MY}
  u_slice1 {east north R0}
  u_slice2 {west south MY}
  u_slice3 {east south R0}
}
set sram_master fakeram_256x64
set sram_halo 1.08
set sram_gap 4.32

# Spine regions
# The north end holds the tables with their collars, the CSRs and the BIST controller, and the south
# end the receive lanes and their steering, so that the mid-line stays free for the lane crossings
# and the clock centre. The walker is left free, because it serves the control pins of all four
# slices: held at the north end, its paths to the south slices missed by up to 380 ps at placement.
set north_units {u_spine.u_table_store.* u_spine.u_csr.* u_spine.u_mbist_ctrl.*}
set south_units {u_spine.u_lane_pipes.u_rx_steer.* u_spine.u_lane_pipes.g_lane*.u_rx.*}
set logic_per_register 0.5

# Pins
set pin_sides {
  top    {host_*}
  bottom {net_*}
  left   {apb_* core_rst_n test_*}
}
set clock_port core_clk
set horizontal_pin_layers {M6}
set vertical_pin_layers {M7}
# Space the pins three tracks apart, since at two they crowd the edges near the spine, where
# global routing overflowed
set pin_spacing_tracks 3

# Power grid
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 20.0
set m7_cut_pitch {0.34 0.08}
set feed_pitch 40.0

# Placement density, also for sizing the spine regions
set place_density 0.60

# Scan
set scan_chains 8
set scan_port_offset 48
set scan_head_clock apb_clk

# Register name of a synchronizer's first stage, which must never end a chain
set synchronizer_first_stage {*_sync.stage$*}

# Routing
set min_routing_layer M2
set max_routing_layer M7
