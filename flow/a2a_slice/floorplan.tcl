# Slice floorplan

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/a2a_slice/settings.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design $design
layout_keep_logic
read_sdc $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count cell area with each flop at its scan twin's size
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.0f um2, SRAMs %.0f um2" $cell_area $sram_area]

# Size a 2:3 outline for the target utilization
# The die is snapped to 0.432 um across (sites and M5 tracks) and 2.16 um up (rows and M4 tracks),
# so that mirrored copies at the top stay on the same tracks.
set core_size [expr {($cell_area + $sram_area) / $utilization_target}]
set core_width [expr {sqrt($core_size / $height_per_width)}]
set core_height [expr {$core_width * $height_per_width}]
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / 2.16) * 2.16}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin $core_right $core_top" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Find the bank SRAMs
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_names [$inst getName]
  }
}
if {[llength $sram_names] != 8} {
  error "floorplan: expected 8 instances of $sram_master, found [llength $sram_names]"
}
set srams {}
foreach name [lsort -dictionary $sram_names] {
  lappend srams [$block findInst $name]
}
set sram [lindex $srams 0]
set sram_width [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram getMaster] getHeight]) / $dbu}]

# Place the bank block against the far edge
# Each row holds two facing pairs around a pin channel, and the control pins of both rows
# (address, enables, clock) face the escape gap between the rows.
set block_width [expr {4 * $sram_width + 2 * $pin_channel + $back_to_back_gap}]
set block_height [expr {2 * $sram_height + $escape_gap}]
set block_left [expr {$core_right - $block_width}]
set block_bottom [expr {($die_height - $block_height) / 2}]
set columns [list \
  [list $block_left MY] \
  [list [expr {$block_left + $sram_width + $pin_channel}] R0] \
  [list [expr {$block_left + 2 * $sram_width + $pin_channel + $back_to_back_gap}] MY] \
  [list [expr {$block_left + 3 * $sram_width + 2 * $pin_channel + $back_to_back_gap}] R0]]
set flip {R0 MX MY R180}
set index 0
foreach row {0 1} {
  set y [expr {$row == 0 ? $block_bottom : $block_bottom + $sram_height + $escape_gap}]
  # Snap so that the M4 pins sit on tracks in either orientation
  set y [expr {round(($y - 1.08 * $row) / 2.16) * 2.16 + 1.08 * $row}]
  foreach column $columns {
    lassign $column x orient
    if {$row == 1} {
      set orient [dict get $flip $orient]
    }
    set x [expr {round($x / 0.054) * 0.054}]
    set inst [lindex $srams $index]
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
    incr index
  }
}

# Cut rows around the SRAMs and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep cells out of the slots between back-to-back SRAMs
foreach row {0 1} {
  set box [[lindex $srams [expr {4 * $row + 1}]] getBBox]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set x2 [expr {$x1 + $back_to_back_gap}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  create_blockage -region "$x1 $y1 $x2 $y2"
}

# Thin out the pin channels
# Leave the channels between facing SRAMs mostly to the router, because each carries the
# 139 signal pins of two SRAMs into the escape gap. The blockage stops short of the end caps.
set endcap_margin [expr {$macro_halo + 0.216}]
foreach row {0 1} {
  foreach pair {0 2} {
    set left [[lindex $srams [expr {4 * $row + $pair}]] getBBox]
    set right [[lindex $srams [expr {4 * $row + $pair + 1}]] getBBox]
    set x1 [expr {double([$left xMax]) / $dbu + $endcap_margin}]
    set x2 [expr {double([$right xMin]) / $dbu - $endcap_margin}]
    set y1 [expr {double([$left yMin]) / $dbu}]
    set y2 [expr {double([$left yMax]) / $dbu}]
    create_blockage -region "$x1 $y1 $x2 $y2" -max_density $pin_channel_density
  }
}

# Sort the ports into groups, north to south
set pin_order {}
set placed_names [list $clock_port]
set group_sizes {}
foreach {group patterns} $pin_groups {
  set members {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $placed_names} {
        lappend names $name
      }
    }
    foreach name [lsort -dictionary $names] {
      lappend members $name
      lappend placed_names $name
    }
  }
  lappend pin_order $members
  lappend group_sizes "$group [llength $members]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_names} {
    error "floorplan: port [$bterm getName] is in no pin group"
  }
}
puts "floorplan: pin groups [join $group_sizes {, }]"

# Place the pins on the spine-facing edge, the clock at the middle
set pin_count [expr {[llength $placed_names] - 1}]
set edge_top [expr {$die_height - 2 * $core_margin}]
set edge_bottom [expr {2 * $core_margin}]
set middle [expr {round(($die_height / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
set span [expr {$edge_top - $edge_bottom - ([llength $pin_order] - 1) * $pin_group_gap - 2 * $clock_pin_keepout}]
set pin_pitch [expr {$span / ($pin_count - 1)}]
puts [format "floorplan: %d pins at a %.3f um pitch" $pin_count $pin_pitch]
place_pin -pin_name $clock_port -layer $pin_layer -location "0 $middle" -force_to_die_boundary
set y $edge_top
foreach members $pin_order {
  foreach name $members {
    if {abs($y - $middle) < $clock_pin_keepout} {
      set y [expr {$middle - $clock_pin_keepout}]
    }
    set track_y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer $pin_layer -location "0 $track_y" -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
  set y [expr {$y + $pin_pitch - $pin_group_gap}]
}

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, pins on M5 for the top
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Reach the SRAM supply pins
# The SRAMs' supplies are M4 bars across their full width, so the M5 straps that pass over
# each SRAM join them directly.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Swap the flops for scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Save the floorplan
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
puts "floorplan: done"
