# Top port budgets

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports net_* -filter "direction == output"]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Host interface, DMA engine beside the north edge
set_input_delay {*}$core_outside -max 380 [get_ports host_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports host_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 380 [get_ports host_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports host_* -filter "direction == output"]

# Network interface, MAC across the die
set_input_delay {*}$core_outside -max 470 [get_ports net_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports net_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 470 [get_ports net_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports net_* -filter "direction == output"]

# APB
set_input_delay {*}$apb_outside -max 4000 [get_ports apb_p* -filter "direction == input"]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_p* -filter "direction == input"]
set_output_delay {*}$apb_outside -max 4000 [get_ports apb_p* -filter "direction == output"]
set_output_delay {*}$apb_outside -min 0 [get_ports apb_p* -filter "direction == output"]

# Scan data
# Outside shift the scan ports are idle and keep a nominal 10% of the period outside, so that every
# chain path stays timed without a budget that no mode uses.
set_input_delay {*}$core_outside -max $scan_budget [get_ports test_si*]
set_input_delay {*}$core_outside -min 0 [get_ports test_si*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports test_so*]
set_output_delay {*}$core_outside -min 0 [get_ports test_so*]
