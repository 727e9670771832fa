# Top clock tree and timing repair

source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/macro_clock.tcl
source $::env(FLOW_DIR)/a2a_top/settings.tcl
source $::env(FLOW_DIR)/a2a_top/backend_settings.tcl

# Read the placement
read_db $results_dir/2_place.odb
layout_keep_logic
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5

# Read the slice's clock latency from its slow view
set stream [open [dict get $::env(BLOCK_VIEWS) slow]]
set view_text [read $stream]
close $stream
set tree_paths {}
foreach {match side value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $view_text] {
  dict set tree_paths $side $value
}
if {![dict exists $tree_paths min] || ![dict exists $tree_paths max]} {
  error "cts: the slice's slow view has no clock tree paths"
}
set slice_latency [expr {([dict get $tree_paths min] + [dict get $tree_paths max]) / 2.0}]
puts [format "cts: slice clock latency %.1f ps at the slow corner" $slice_latency]

# Micron place of a pin
proc pin_place {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Take the slices, the tables and the spine's registers off the clock port
set clock_net [[$block findBTerm $clock_port] getNet]
set slice_pins {}
set sram_pins {}
set spine_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $slice_master} {
    lappend slice_pins $iterm
  } elseif {$master eq $sram_master} {
    lappend sram_pins $iterm
  } else {
    lappend spine_pins $iterm
  }
  $iterm disconnect
}
puts "cts: [llength $slice_pins] slice clock pins, [llength $sram_pins] SRAM clock pins, [llength $spine_pins] spine clock pins"
if {[llength $slice_pins] != 4 || [llength $sram_pins] != 2} {
  error "cts: expected 4 slices and 2 tables on $clock_port"
}

# Create a buffer at a place and drive its input from a net
proc place_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Lay the trunk up the west margin and east along the middle channel to the centre
# The trunk keeps to the margin rows and the channel between the slices, so no buffer stands on a
# slice, and its wires run on M6 and M7 above the slices' own layers. Its first buffer stands at
# the pin, so that the outside driver sees one short wire.
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x [expr {double([$pin_box xMax]) / $dbu}]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set die [$block getDieArea]
set centre_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set south_top [tcl::mathfunc::min {*}[lmap iterm $slice_pins {expr {double([[[$iterm getInst] getBBox] yMax]) / $dbu}}]]
set centre_y [expr {$south_top + $slice_channel / 2}]
set margin_x [expr {$side_margin / 2}]
set points [list [list $margin_x $pin_y]]
set steps [expr {int(ceil(($centre_y - $pin_y) / $trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list $margin_x [expr {$pin_y + ($centre_y - $pin_y) * $step / $steps}]]
}
set steps [expr {int(ceil(($centre_x - $margin_x) / $trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list [expr {$margin_x + ($centre_x - $margin_x) * $step / $steps}] $centre_y]
}
set net $clock_net
set index 0
set trunk_nets [list [$clock_net getName]]
foreach point $points {
  lassign $point x y
  set net [place_clock_buffer clock_trunk_$index $trunk_buffer $x $y $net]
  lappend trunk_nets [$net getName]
  incr index
}
set centre_net $net
puts [format "cts: trunk of %d buffers from %.1f %.1f to the centre at %.1f %.1f" $index $pin_x $pin_y $centre_x $centre_y]

# Branch from the centre to the north and south slice pairs
# Each branch buffer sits on the spine's axis level with its pair's clock pins, so the four
# slice pins lie at equal distance from the centre.
foreach half {south north} {
  set pins {}
  foreach iterm $slice_pins {
    set y [lindex [pin_place $iterm] 1]
    if {($half eq "south") == ($y < $centre_y)} {
      lappend pins $iterm
    }
  }
  set y [expr {([lindex [pin_place [lindex $pins 0]] 1] + [lindex [pin_place [lindex $pins 1]] 1]) / 2}]
  set net [place_clock_buffer clock_htree_$half $htree_buffer $centre_x $y $centre_net]
  lappend trunk_nets [$net getName]
  foreach iterm $pins {
    $iterm connect $net
    puts [format "cts: %s clock pin at %.1f %.1f on %s" [[$iterm getInst] getName] {*}[pin_place $iterm] [$net getName]]
  }
}

# Root the spine's tree at the centre
set spine_net [place_clock_buffer clock_spine_root $clock_root_buffer $centre_x $centre_y $centre_net]
set free_registers {}
foreach iterm $spine_pins {
  $iterm connect $spine_net
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend free_registers $inst
  }
}

# Legalize the hand-placed buffers and keep the trunk on the top layers
layout_net_layers $trunk_layers [get_nets $trunk_nets]
create_ndr -name clock_trunk {*}$trunk_rule
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
detailed_placement
estimate_parasitics -placement

# Build the spine's tree from its root at the centre, and the APB tree
# The core clock is defined at the spine root for the tree builder alone, so that the trunk
# and the slice branches stay as laid and the gated branches are balanced against the rest.
create_clock -name core_clk -period $core_period [get_pins clock_spine_root/Y]
puts "cts: clock tree"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr $clock_ndr {*}$clock_tree_options

# Give each table its own branch beside its nearest free spine register's leaf
foreach iterm $sram_pins {
  hang_macro_clock $iterm $free_registers
}
detailed_placement

# Read the constraints again, so that port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Mean arrival at the slice clock pins at the slow corner
proc slice_pin_arrival {pins} {
  set total 0.0
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [clock_pin_arrival [get_pins $name] slow] early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}
set pin_arrival [slice_pin_arrival $slice_pins]
set aim [expr {$pin_arrival + $slice_latency}]
report_corner_slack "cts: tree"
report_insertion "cts: tree" $sram_master
puts [format "cts: slice clock pins at %.1f ps, slice registers at %.1f ps" $pin_arrival $aim]

# Pad the earlier side until the spine's registers meet the slices' registers
# The slices' registers see the pin arrival plus the slice's own tree. Where the spine's tree is
# the shorter, its root waits; where it is the longer, both slice branches wait behind one
# delay chain at the centre, which keeps the four slice pins together.
set location [list $centre_x $centre_y]
set spine_delays 0
while {[set mean [mean_clock_arrival core_clk slow]] < $aim - $balance_tolerance && $spine_delays < $clock_delay_limit} {
  insert_buffer -net [$spine_net getName] -buffer_cell $clock_delay_buffer -location $location \
    -buffer_name clock_spine_delay -net_name clock_spine_delay
  incr spine_delays
  estimate_parasitics -placement
}
# A slice delay also unloads the centre net and so brings the spine root earlier, so the spine's
# arrival is read again after each one. No delay may take the slice pins past their window.
set slice_delays 0
set step 0.0
set branch_pins [list [get_pins clock_htree_north/A] [get_pins clock_htree_south/A]]
while {$mean > $aim + $balance_tolerance && $slice_delays < $clock_delay_limit
       && $pin_arrival + $step <= $slice_pin_window} {
  set before $pin_arrival
  set delay [insert_buffer -load_pins $branch_pins -buffer_cell $branch_delay_buffer -location $location \
    -buffer_name clock_slice_delay -net_name clock_slice_delay]
  set branch_pins [list [get_pins [$delay getName]/A]]
  incr slice_delays
  estimate_parasitics -placement
  set pin_arrival [slice_pin_arrival $slice_pins]
  set step [expr {$pin_arrival - $before}]
  set aim [expr {$pin_arrival + $slice_latency}]
  set mean [mean_clock_arrival core_clk slow]
}
set mean [mean_clock_arrival core_clk slow]
puts [format "cts: spine registers at %.1f ps, slice registers at %.1f ps, slice pins at %.1f ps, %d spine and %d slice delays" \
  $mean $aim $pin_arrival $spine_delays $slice_delays]

detailed_placement
estimate_parasitics -placement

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
puts [format "cts: slice clock pins at %.1f ps after repair" [slice_pin_arrival $slice_pins]]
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
