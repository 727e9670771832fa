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
# Over the slices and the channel between them, M7 pairs stand every 2.5 um
# The slices draw 148 of the top's 182 mW through their M5 pins, and sign-off read its worst drop
# at them with pairs every 20 um. The spine and the margins keep the 20 um pitch, since their lanes
# and pins need the M7 tracks: with pairs every 10 um across the whole die, setup after routing
# missed by 87 ps.
set slice_m7_pitch 2.5
# Keep the added pairs 15 um clear of the slices' pin edge
# The top's nets fan out on M7 over the slice beside its pins. In a global routing test with pairs
# every 5 um, pairs up to the pin edge put 4.0% of the die above capacity against 3.6% with it.
set slice_m7_pin_clearance 15.0

# Assumed NIC feed
# M8 straps of each net every 40 um, in VDD and VSS pairs 4 um apart, placed so that a pair
# crosses the south margin, the middle channel and the north margin, where the top's own cells sit.
# With the VSS straps halfway between the VDD straps instead, the south margin lay 13 to 29 um
# from its nearest VSS feed.
set feed_pitch 40.0
set feed_offsets {VDD 10.0 VSS 14.0}

# Placement density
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
