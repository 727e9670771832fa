# Slice settings after placement

# Clock tree
# Build the tree of SLVT buffers, which keep the pin-to-register insertion delay inside the
# window that the top's tree is balanced to (about 230 to 270 ps at the slow corner). Trees of
# RVT and LVT buffers came out near 380 and 320 ps. The slew aim at the registers is the
# clock-pin slew limit at the typical corner, so the slow corner's edges set it.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew 30
set clock_max_slew 60
set clock_ndr half
# Build the tree for skew alone: left to weigh data paths, the builder held the 151 registers
# behind one staging write gate 80 ps late, which the top's skew budget cannot take.
set clock_tree_options {-no_timing}
set insertion_window {230 270}

# Aim the placement estimate of the mean insertion delay at the slow corner a little above the
# window's middle, since routed clock wires come out about 12 ps faster. Each root delay adds
# about 20 ps, so the routed mean lands within about 12 ps of the middle.
set insertion_aim 254

# Timing repair
# Sign-off reads the slice's setup slack better than the router does, so setup repair aims at zero.
set setup_margin 0
set hold_margin 10

# Routing
set route_passes 64
set route_keep_markers 0

# Cells to move in the final stage, with the sites to move them by
# A move answers a sign-off marker of one layout and is cleared with the next placement. The
# layout of commit a55c6e2 had a V0.M1.AUX.3 marker on _33214_, found by the top's deck over
# the merged slice, in a full row.
set marker_moves {_33214_ flip}
# Fill each row with fillers of its cells' threshold voltage
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
