# Top settings of the engineering change
# Inputs that lost their port buffer to setup repair get one back, and the sign-off modes that
# the flow's own constraints do not time alone are repaired on extracted wires.
set port_buffer BUFx4_ASAP7_75t_R

# Cells to move after the shift pass, with the sites to move them by
# A move answers a sign-off marker of one layout and is cleared with the next floorplan, since
# another layout puts other cells under the router's stubs. The layout of commit df8f456 had a
# V0.M1.AUX.3 marker on _37098_, whose row leaves it no room to move, so it is mirrored.
set marker_moves {_37098_ flip}
