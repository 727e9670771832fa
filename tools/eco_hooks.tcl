# Router commands of the engineering change

# Repair hold alone on extracted wires and route the changed nets
# No slew, capacitance or setup moves: the functional pass has made those, and a pass that
# rebuffers nets against another mode's port constraints can slow functional paths.
proc layout_repair_routed_hold {hold_margin extract_options route_options} {
  repair_routed_timing -skip_design -hold_margin $hold_margin -extract_args $extract_options \
    -route_args $route_options
}
