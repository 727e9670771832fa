# Top settings after placement

# Clock trunk and H-tree
# The trunk runs from the clock pin at the southwest corner north up the west margin, then east
# along the middle channel between the slices to the die centre. On wide M6 and M7 wires a
# BUFx24 every 110 um brought the slice pins to about 200 ps at the slow corner, against 275 ps
# with a BUFx24 every 70 um on plain wires.
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_step 110.0
set htree_buffer BUFx24_ASAP7_75t_SL
set trunk_layers M6-M7
# Wide, spaced wires on the trunk, whose resistance sets most of its delay
set trunk_rule {-width {M6:M7 *3} -spacing {M6:M7 *2}}

# Spine tree
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 30
# A 40 ps slew aim kept the spine's registers within 44 ps at the slow corner, where 60 ps left
# the registers beside the tables 120 ps late behind overloaded leaves.
set clock_max_slew 40
set clock_ndr half
# Build the tree for skew alone, as in the slice, since the skew across both levels is bounded
set clock_tree_options {-no_timing}

# Delay cell that pads the earlier of the spine root and the slice branches
# The spine's registers are balanced to the slice pin arrival plus the slice's own latency, to
# within the tolerance.
set clock_delay_buffer BUFx4_ASAP7_75t_SL
# The slice side's delay drives the long wires to both branch buffers
set branch_delay_buffer BUFx24_ASAP7_75t_SL
set clock_delay_limit 24
set balance_tolerance 8.0
# Clock arrival at the slice pins that the slice's budgets assume, at the slow corner
set slice_pin_window 250.0

# Timing repair
# Sign-off read the top's setup slack 9 ps worse than the router's own timing on extracted wires
# (second whole sign-off), so setup repair aims 15 ps above zero.
set setup_margin 15
set hold_margin 10

# Routing
# The top's detailed routing is cut at 20 passes a call and may leave markers, which sign-off's
# layout checks then count, so that a first layout reaches GDS and sign-off whole.
set route_passes 20
set route_keep_markers 1
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
