# Routing

source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl

# Read the clock tree
read_db $results_dir/3_cts.odb
layout_keep_logic
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Count the markers in a router report
proc router_markers {report} {
  if {![file exists $report]} {
    error "route: the router wrote no report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# Route globally, with no overflow allowed
puts "route: global route"
global_route -congestion_report_file $results_dir/4_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "route: global"

# Repair timing against the global routes
puts "route: repair on global routes"
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/4_route_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "route: global repaired"
write_db $results_dir/4_1_global.odb

# Check antennas, which the ASAP7 rules do not define
puts "route: antenna check, [check_antennas] violations"

# Route in detail
# A call that ends with markers left goes on from its own wires when called again, which
# cleared the last knots at the SRAM corners beside the pin channels.
puts "route: detailed route"
set route_options [list -output_drc $results_dir/4_route_drc.rpt -droute_end_iter $route_passes -bottom_routing_layer M1 \
  -top_routing_layer $max_routing_layer -verbose 1]
detailed_route {*}$route_options
set markers [router_markers $results_dir/4_route_drc.rpt]
if {$markers > 0} {
  puts "route: $markers router violations, routing again"
  detailed_route {*}$route_options
}
write_db $results_dir/4_2_detail.odb

# Repair hold on extracted wires and route the changes
# Extraction reads the paths from the scan and port pins about 9 ps faster at the fast corner
# than the global routes did, which takes them below the hold margin.
puts "route: repair on extracted wires"
set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
layout_repair_routed $setup_margin $hold_margin $extract_options $route_options
report_corner_slack "route: routed repaired"

# Check the wires afresh
file delete $results_dir/4_route_drc.rpt
detailed_route -check_only {*}$route_options
set markers [router_markers $results_dir/4_route_drc.rpt]
if {$markers > 0 && !$route_keep_markers} {
  error "route: $markers router violations left, see $results_dir/4_route_drc.rpt"
}
puts "route: $markers router violations"

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement
write_db $results_dir/4_route.odb

# Time the extracted wires at each corner
extract_parasitics {*}$extract_options
write_spef $results_dir/4_route.spef
foreach corner $corners {
  read_spef -corner $corner $results_dir/4_route.spef
}
report_corner_slack "route: extracted"
report_insertion "route: extracted" $sram_master

# Report area and timing
set report $results_dir/4_route.rpt
report_design_area > $report
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "route: done"
