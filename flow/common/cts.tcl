# Clock tree and timing repair

source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/macro_clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl

# Read the placement
read_db $results_dir/2_place.odb
layout_keep_logic
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# Price clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock
# The tree builder would put the SRAMs on a macro tree of their own and clock them well
# ahead of the registers, so they join the register tree after it is built.
set clock_net [[$block findBTerm $clock_port] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "cts: [$inst getName] is clocked by [[$pin getNet] getName], not by $clock_port"
    }
    $pin disconnect
    lappend srams $inst
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off $clock_port"

# Note the registers on the free clock
# Only these registers' leaves can clock an SRAM, since the others lie behind clock gates.
set free_registers {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
    lappend free_registers [$iterm getInst]
  }
}
puts "cts: [llength $free_registers] registers on the free clock"

# Build the tree
puts "cts: clock tree"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr $clock_ndr {*}$clock_tree_options

# Give each SRAM its own branch beside its nearest free register's leaf
foreach inst $srams {
  hang_macro_clock [$inst findITerm clk] $free_registers
}
detailed_placement

# Read the constraints again, so that port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corner_slack "cts: tree"
report_insertion "cts: tree" $sram_master

# Delay the root until the mean insertion delay reaches its aim
# The top's tree is balanced to the latency of this slice's views, so the slice keeps its
# insertion delay inside the window whatever the tree builder made of the netlist.
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set delay_location [list [expr {$core_margin + 1.0}] \
  [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / [$block getDbUnitsPerMicron]}]]
set root_delays 0
while {[set mean [mean_clock_arrival core_clk slow]] < $insertion_aim && $root_delays < 8} {
  insert_buffer -net [$clock_net getName] -buffer_cell $clock_root_buffer -location $delay_location \
    -buffer_name clock_delay -net_name clock_delay
  incr root_delays
  estimate_parasitics -placement
  puts [format "cts: mean insertion %.1f ps, root delay %d added" $mean $root_delays]
}
puts [format "cts: mean insertion %.1f ps at the slow corner with %d root delays, aim %.1f ps" \
  $mean $root_delays $insertion_aim]

# Repair setup, then hold with a margin at both corners
puts "cts: setup repair"
repair_timing -setup -setup_margin $setup_margin
puts "cts: hold repair"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "cts: repaired"
report_insertion "cts: repaired" $sram_master
write_db $results_dir/3_cts.odb

# Report area and timing
set report $results_dir/3_cts.rpt
report_design_area > $report
report_clock_latency >> $report
report_clock_skew >> $report
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
puts "cts: done"
