# Router hooks

# Keep the synthesized logic through every repair
# The router's cone rebuilding and pin swapping in setup repair changed the function of a
# few registers of the slice in some runs (equivalence and gate-level simulation failed on
# u_rx_scatter addresses and u_ports.u_sa data), so no step may rewrite logic.
proc layout_keep_logic {} {
  set_opt_config -keep_logic 1
}

# Repair setup and hold on extracted wires and route the changed nets
proc layout_repair_routed {setup_margin hold_margin extract_options route_options} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_options \
    -route_args $route_options
}

# Hold a list of nets to a range of routing layers
proc layout_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
