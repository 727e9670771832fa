# Top layout settings

set design a2a_top

# Floorplan
set slice_master a2a_slice
set side_margin 5.184
# Give the north and south margins rows for the lane registers and port buffers under the pins
# and the horizontal tracks that take their lanes into the spine. At 12.96 um the south margin
# overflowed global routing where its lanes pass the east slice's corner, once every port had a
# buffer. The north margin is 4.32 um taller, and the spine 10 um wider than first planned, since
# the host lanes of the north slices crowd the spine's northwest corner, where detailed routing
# of the first top left over 3,000 markers after eight passes.
set south_margin 17.28
set north_margin 21.6
set spine_width 60.48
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
# Stack the tables with only their halos between them, which keeps both in the north quarter
# under the taller north margin
set sram_gap 2.16

# Spine regions
# The north end holds the tables with their collars, the CSRs and the BIST controller, and the
# south end the receive steering, so that the mid-line stays free for the lane crossings and the
# clock centre. The lane registers are left free to sit in the margins under their pins. The
# walker is left free too, because it serves the control pins of all four slices: held at the
# north end, its paths to the south slices missed by up to 380 ps at placement.
set north_units {u_spine.u_table_store.* u_spine.u_csr.* u_spine.u_mbist_ctrl.*}
set south_units {u_spine.u_lane_pipes.u_rx_steer.*}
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
set pin_spacing_tracks 2
# Size the north and south pin stretches for one slot in five left free, since the M7 straps
# take some slots and the pin placer needs room to order the pins
set pin_slot_share 0.8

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
