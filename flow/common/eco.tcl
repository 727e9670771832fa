# Engineering change on the routed layout

source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_settings.tcl
source $::env(FLOW_DIR)/common/markers.tcl

# Read the routed design
read_db $results_dir/$::env(ECO_FROM)
layout_keep_logic
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
set route_options [list -output_drc $results_dir/4_eco_drc.rpt -droute_end_iter $route_passes \
  -bottom_routing_layer M1 -top_routing_layer $max_routing_layer -verbose 1]

# Take the fillers out, so that new cells find room
remove_fillers

# Find the input ports whose wire reaches logic without a buffer
# Setup repair removes buffers on late paths, port buffers among them, and sign-off wants a
# buffer at every port that switches.
proc unbuffered_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] || [$master isBlock]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# Buffer those ports and route the changed nets
set ports [unbuffered_inputs]
puts "eco: [llength $ports] input ports without a buffer"
if {[llength $ports] > 0} {
  global_route -start_incremental
  foreach bterm $ports {
    set name [$bterm getName]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / [$block getDbUnitsPerMicron]}] \
      [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / [$block getDbUnitsPerMicron]}]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -location $location \
      -buffer_name eco_port_buffer -net_name eco_port_net
    puts "eco: buffered $name"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_options
}

# Repair one sign-off mode on extracted wires
# The flow's own constraints time every mode at once at the functional period; sign-off times
# scan shift at 100 MHz with both clocks in phase, so the chains get their hold repair here.
# Each mode runs in a session of its own, since constraints read one after another add up.
# Shift repairs hold alone: a shift pass that also mended slew against shift's port constraints
# laid 17 repeaters on a functional input and left it 228 ps late.
source $::env(ECO_HOOKS)
set mode $::env(ECO_MODE)
read_sdc $::env(CONSTRAINT_DIR)/$mode.sdc
puts "eco: repair in mode $mode"
if {$mode eq "shift"} {
  layout_repair_routed_hold $hold_margin $extract_options $route_options
} else {
  layout_repair_routed $setup_margin $hold_margin $extract_options $route_options
}
report_corner_slack "eco: $mode"

# Move the cells that the sign-off deck found under a router wire, and route their nets again
if {$mode eq "shift" && [llength $marker_moves] > 0} {
  move_marker_cells $marker_moves eco
  detailed_route {*}$route_options
}

# Check the wires afresh
file delete $results_dir/4_eco_drc.rpt
detailed_route -check_only {*}$route_options
set stream [open $results_dir/4_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "eco: $markers router violations"
if {$markers > 0 && !$route_keep_markers} {
  error "eco: $markers router violations left, see $results_dir/4_eco_drc.rpt"
}
set ports [unbuffered_inputs]
if {[llength $ports] > 0} {
  error "eco: [llength $ports] input ports still without a buffer"
}

# Fill the rows again and save
filler_placement $fill_cells
global_connect
check_placement
write_db $results_dir/$::env(ECO_TO)
puts "eco: $mode done"
