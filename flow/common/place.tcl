# Placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# Read the floorplan
read_db $results_dir/1_floorplan.odb
layout_keep_logic
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Keep repair off weak cells, scan flops and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Place globally with timing
puts "place: global placement"
global_placement -timing_driven -density $place_density
write_db $results_dir/2_1_global.odb

# Stitch the scan chains
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Buffer the ports, so that no port wire reaches logic directly
puts "place: port buffers"
buffer_ports

# Buffer the scan enable and repair
puts "place: repair"
estimate_parasitics -placement
repair_design

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring

# Repair setup against the placed wires
puts "place: timing repair"
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup
detailed_placement
check_placement -verbose
write_db $results_dir/2_place.odb
write_def $results_dir/2_place.def

# Report area and timing
set report $results_dir/2_place.rpt
estimate_parasitics -placement
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report

# Estimate congestion
puts "place: global route for congestion"
global_route -allow_congestion -verbose -congestion_report_file $results_dir/2_place_congestion.rpt
puts "place: done"
