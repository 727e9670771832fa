# Top settings of the engineering change
# Inputs that lost their port buffer to setup repair get one back, and the sign-off modes that
# the flow's own constraints do not time alone are repaired on extracted wires.
set port_buffer BUFx4_ASAP7_75t_R

# Cells to move after the shift pass, with the sites to move them by
# The fourth top sign-off found V0.M1.AUX.3 at (135.94, 112.72) um, where the router laid an M1
# stub over the M1 pin of _48580_ beside its V0.
set marker_moves {_48580_ 2}
