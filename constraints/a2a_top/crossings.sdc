# Clock domain crossings

# Bound the crossings between the APB and core clocks to one core period
# The clocks are asynchronous. Requests and responses cross by a toggle handshake through two-flop
# synchronizers, and the data held beside them stays stable for at least two cycles of the capturing
# clock, so a bound of one core period keeps every crossing ahead of its synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Drop the hold checks between the two clocks, which have no fixed phase
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
