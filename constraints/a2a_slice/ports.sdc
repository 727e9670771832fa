# Slice port budgets

# Outside drivers
# Leave the drivers out when the flow writes the slice's Liberty views (timing_views 1), since a view
# would count the clock port's driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Outside loads
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Every slice port is registered at its pin, and the top clocks its spine flops at the slice's own
# register arrival. The top's wire from a spine flop to a slice pin then gets 60% of the period, and
# the slice keeps 40% for its pin register, so an input arrives at 60% of the period after the mean
# arrival and an output must leave within 40% of it. The same split holds in every mode: in shift
# the top gives its scan ports 4 ns outside and 2 ns for the wire to the slice pin.
set input_budget [expr {0.6 * $core_period}]
set output_budget [expr {0.6 * $core_period}]

# Spine reset, registered at the pin
set_input_delay {*}$core_outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# Gather lane and host write lane
set_input_delay {*}$core_outside -max $input_budget [get_ports {gd_* wr_*} -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports {gd_* wr_*} -filter "direction == input"]
set_output_delay {*}$core_outside -max $output_budget [get_ports {gd_* wr_*} -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports {gd_* wr_*} -filter "direction == output"]

# Transmit and receive lanes
set_input_delay {*}$core_outside -max $input_budget [get_ports {tx_* rx_*} -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports {tx_* rx_*} -filter "direction == input"]
set_output_delay {*}$core_outside -max $output_budget [get_ports {tx_* rx_*} -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_* rx_*} -filter "direction == output"]

# Walker channels
set walker_ports {bg_* cm_* dk_* gw_* sa_* sr_* pc_* op_*}
set_input_delay {*}$core_outside -max $input_budget [get_ports $walker_ports -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports $walker_ports -filter "direction == input"]
set_output_delay {*}$core_outside -max $output_budget [get_ports $walker_ports -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports $walker_ports -filter "direction == output"]

# Status and credits
set status_ports {st_* err_clear ci_* co_*}
set_input_delay {*}$core_outside -max $input_budget [get_ports $status_ports -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports $status_ports -filter "direction == input"]
set_output_delay {*}$core_outside -max $output_budget [get_ports $status_ports -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports $status_ports -filter "direction == output"]

# Memory BIST commands and fail bits
set_input_delay {*}$core_outside -max $input_budget [get_ports mb_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports mb_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $output_budget [get_ports mb_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports mb_* -filter "direction == output"]

# Scan data
set_input_delay {*}$core_outside -max $input_budget [get_ports test_si*]
set_input_delay {*}$core_outside -min 0 [get_ports test_si*]
set_output_delay {*}$core_outside -max $output_budget [get_ports test_so*]
set_output_delay {*}$core_outside -min 0 [get_ports test_so*]
