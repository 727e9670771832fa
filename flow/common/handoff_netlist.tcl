# Hand-off netlists

read_db $::env(RESULTS_DIR)/5_final.odb

# Write the netlist without and with the supply connections
write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_POWER_NETLIST)
puts "handoff: $::env(LEVEL) netlists $::env(HANDOFF_NETLIST) and $::env(HANDOFF_POWER_NETLIST)"
