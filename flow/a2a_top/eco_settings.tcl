# Top settings of the engineering change
# Inputs that lost their port buffer to setup repair get one back, and the sign-off modes that
# the flow's own constraints do not time alone are repaired on extracted wires.
set port_buffer BUFx4_ASAP7_75t_R
