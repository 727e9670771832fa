# Top resets

# Bound the resets' assertion to one core period
# core_rst_n and apb_rst_n are asynchronous to both clocks. Each clears its reset synchronizers at
# once and is released through two flops, so only the assertion into the synchronizers' clear pins
# is bounded, and it has no hold or removal check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
