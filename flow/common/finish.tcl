# Final database, DEF and GDS

source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl

# Read the routed design
read_db $results_dir/$::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Move the cells that the sign-off deck found under a router wire, and route their nets again
if {[info exists marker_moves] && [llength $marker_moves] > 0} {
  source $::env(FLOW_DIR)/common/markers.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set route_options [list -output_drc $results_dir/5_final_drc.rpt -droute_end_iter $route_passes \
    -bottom_routing_layer M1 -top_routing_layer $max_routing_layer -verbose 1]
  remove_fillers
  move_marker_cells $marker_moves final
  detailed_route {*}$route_options
  file delete $results_dir/5_final_drc.rpt
  detailed_route -check_only {*}$route_options
  set stream [open $results_dir/5_final_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  puts "final: $markers router violations"
  if {$markers > 0} {
    error "final: $markers router violations left, see $results_dir/5_final_drc.rpt"
  }
  filler_placement $fill_cells
  global_connect
  check_placement
}

# Write the database and DEF before extraction, which drops the router's patches
write_db $results_dir/5_final.odb
write_def $results_dir/5_final.def
write_verilog $results_dir/5_final.v
puts "final: $results_dir/5_final.odb and 5_final.def"

# Merge the GDS from the DEF and the cell layouts
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$sram_master.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  lappend lef_files {*}$::env(BLOCK_LEFS)
}
set cell_gds_files [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set env(MERGE_DEF) $results_dir/5_final.def
set env(MERGE_GDS) $results_dir/5_final.gds
set env(MERGE_TOP) $design
set env(MERGE_LEFS) $lef_files
set env(MERGE_CELL_GDS) $cell_gds_files
if {[info exists ::env(BLOCK_GDS)]} {
  set env(MERGE_BLOCK_GDS) $::env(BLOCK_GDS)
}
# The platform ships no layout of the SRAM, so it stays an empty cell on its abstract.
set env(MERGE_ALLOW_EMPTY) $sram_master
puts [exec $::env(KLAYOUT) -zz -r $::env(FLOW_DIR)/common/gds_merge.py 2>@1]

# Time the extracted wires at each corner
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_final.spef
foreach corner $corners {
  read_spef -corner $corner $results_dir/5_final.spef
}
report_corner_slack "final"
set insertion [report_insertion "final" $sram_master]

# Report area, timing and limits
set report $results_dir/5_final.rpt
report_design_area > $report
report_clock_latency >> $report
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Hold the routed insertion delay of a hardened block to its window at the slow corner
if {![info exists insertion_window]} {
  puts "final: done"
  exit
}
lassign $insertion_window low high
set mean [dict get $insertion slow]
if {$mean < $low || $mean > $high} {
  error [format "final: mean insertion delay %.1f ps lies outside the window of %s to %s ps" $mean $low $high]
}
puts [format "final: mean insertion delay %.1f ps inside the window of %s to %s ps" $mean $low $high]
puts "final: done"
