# Top floorplan

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/a2a_top/settings.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design $design
layout_keep_logic
read_sdc $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Size the die from the slice outline
set slice [$db findMaster $slice_master]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set die_width [expr {2 * $side_margin + 2 * $slice_width + $spine_width}]
set die_height [expr {$south_margin + 2 * $slice_height + $slice_channel + $north_margin}]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices in mirrored pairs either side of the spine
set spine_left [expr {$side_margin + $slice_width}]
set spine_right [expr {$spine_left + $spine_width}]
foreach {name place} $slice_places {
  lassign $place side half orient
  set x [expr {$side eq "west" ? $side_margin : $spine_right}]
  set y [expr {$half eq "south" ? $south_margin : $south_margin + $slice_height + $slice_channel}]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
    error "floorplan: $name is not an instance of $slice_master"
  }
  place_macro -macro_name $name -location "$x $y" -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orient]
}

# Find the table SRAMs
set table_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend table_names [$inst getName]
  }
}
if {[llength $table_names] != 2} {
  error "floorplan: expected 2 instances of $sram_master, found [llength $table_names]"
}

# Stack the tables on the spine's centre line at its north end
# Both face west, where their collars sit, and leave the rest of the spine's width to the host
# lanes of the north slices.
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set x [expr {round(($spine_left + ($spine_width - $sram_width) / 2) / 0.054) * 0.054}]

# Start the tables' west halo just past an M5 strap pair
# The rails stop at a macro's halo, and cells between the halo and the last M5 strap before it
# draw their current along the rails alone. The first layouts read their worst drop there, at the
# clock buffers west of the tables, 5.3 um of rail from the nearest strap.
set core_x 1.08
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set pair [expr {round(($x - $sram_halo - $core_x - $m5_pitch / 2 - $pair_width) / $m5_pitch)}]
set pair_east [expr {$core_x + $m5_pitch / 2 - $m5_width / 2 + $pair * $m5_pitch + $pair_width}]
set x [expr {ceil(($pair_east + 0.054 + $sram_halo) / 0.054 - 1e-6) * 0.054}]
set table_x $x
set y [expr {$die_height - $north_margin - $sram_height}]
foreach name [lsort -dictionary $table_names] {
  set y [expr {floor($y / 2.16) * 2.16}]
  place_macro -macro_name $name -location "$x $y" -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f R0" $name $x $y]
  set y [expr {$y - $sram_gap - $sram_height}]
}
set tables_bottom [expr {$y + $sram_height + $sram_gap}]

# Leave the east margin without rows
# No pin or port register lies on the east edge, and a repair buffer legalized there would turn
# its wire back across a slice.
set east_edge [expr {round(($die_width - $side_margin) * $dbu)}]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $east_edge} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_left [$box xMin]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_left $row_y $orient HORIZONTAL \
    [expr {($east_edge - $row_left) / $site_width}] $site_width
  incr cut_rows
}
puts "floorplan: $cut_rows rows cut back to the east margin"

# Start the rows east of the tables at the next M5 strap pair
# Rails that stopped at the tables' east halo would reach no M5 strap before the next pair.
set table_east [expr {$table_x + $sram_width + $sram_halo}]
set pair [expr {ceil(($table_east - $core_x - $m5_pitch / 2 + $m5_width / 2) / $m5_pitch)}]
set pair_west [expr {$core_x + $m5_pitch / 2 - $m5_width / 2 + $pair * $m5_pitch}]
set table_south [expr {$tables_bottom - $sram_halo}]
set table_north [expr {$die_height - $north_margin + $sram_halo}]
set split_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $table_south * $dbu || [$box yMin] >= $table_north * $dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_y [$box yMin]
  set east_start [expr {$row_left + int(ceil(($pair_west * $dbu - $row_left) / double($site_width))) * $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_left $row_y $orient HORIZONTAL \
    [expr {int(($table_x - $sram_halo) * $dbu - $row_left) / $site_width}] $site_width
  odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL \
    [expr {($row_right - $east_start) / $site_width}] $site_width
  incr split_rows
}
puts [format "floorplan: tables at x %.3f, %d rows start east of them at %.3f" $table_x $split_rows $pair_west]

# Cut rows around the macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Keep the placer out of the channel between the slices
# The north and south margins hold the lane registers under the host and network pins, and the
# west margin those of APB and test. The blockages are soft, so that the clock trunk can still
# cross the channel to the spine.
set slice_top [expr {$south_margin + 2 * $slice_height + $slice_channel}]
set channel_bottom [expr {$south_margin + $slice_height}]
foreach box [list \
  "$side_margin $channel_bottom $spine_left [expr {$channel_bottom + $slice_channel}]" \
  "$spine_right $channel_bottom [expr {$die_width - $side_margin}] [expr {$channel_bottom + $slice_channel}]"] {
  create_blockage -region $box -soft
}

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine grid and the M6 and M7 mesh over the slices
# M7 straps every 20 um meet each strap of an M8 grid at a 40 um pitch, which feeds the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {$m6_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$m7_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts apart, since the default via arrays break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# Join the slices' M5 supply pins from M6
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo "$slice_halo $slice_halo $slice_halo $slice_halo"
add_pdn_connect -grid slices -layers {M5 M6}

# Reach the table SRAMs' supply pins from M5
define_pdn_grid -name tables -voltage_domains CORE -macro -cells $sram_master \
  -halo "$sram_halo $sram_halo $sram_halo $sram_halo"
add_pdn_connect -grid tables -layers {M4 M5}
pdngen

# Check the M5 strap pairs beside the tables
# Each net needs a strap between the west halo and 0.6 um before it, and one where the rows east
# of the tables start, or the rails there are fed from the next pair only.
set west_halo [expr {$table_x - $sram_halo}]
foreach net_name {VDD VSS} {
  set west_strap 0
  set east_strap 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$wire yMin] > $table_south * $dbu || [$wire yMax] < $table_north * $dbu} {
        continue
      }
      set left [expr {double([$wire xMin]) / $dbu}]
      set right [expr {double([$wire xMax]) / $dbu}]
      if {$right <= $west_halo && $left >= $west_halo - 0.6} {
        set west_strap 1
      }
      if {$left >= $pair_west - 1e-3 && $right <= $pair_west + $pair_width + 1e-3} {
        set east_strap 1
      }
    }
  }
  if {!$west_strap || !$east_strap} {
    error "floorplan: no $net_name M5 strap beside the tables (west $west_strap, east $east_strap)"
  }
}
puts "floorplan: M5 strap pairs beside the tables"

# Add M7 pairs over the slices and the channel between them
# Each new strap copies a core strap of its net, shifted east, and takes the core grid's M6 to M7
# via at each M6 strap of its net that it crosses. It joins the net's supply pin, so that the NIC's
# M8 straps meet it too.
set slice_columns {}
foreach {name place} $slice_places {
  set box [[$block findInst $name] getBBox]
  dict set slice_columns [$box xMin] [$box xMax]
}
set span_bottom [expr {round($south_margin * $dbu)}]
set span_top [expr {round(($south_margin + 2 * $slice_height + $slice_channel) * $dbu)}]
set halo [expr {round($slice_halo * $dbu)}]
set die_center [expr {round($die_width / 2 * $dbu)}]
set pin_clearance [expr {round($slice_m7_pin_clearance * $dbu)}]
set m7 [[$db getTech] findLayer M7]
set added_straps 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set straps {}
  set m6_straps {}
  set via NULL
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      if {$via eq "NULL" && [$wire getBlockVia] ne "NULL" && [string match via6_7* [[$wire getBlockVia] getName]]} {
        set via [$wire getBlockVia]
      }
      continue
    }
    switch [[$wire getTechLayer] getName] {
      M7 { lappend straps [list [$wire xMin] [$wire xMax]] }
      M6 { lappend m6_straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] }
    }
  }
  if {$via eq "NULL" || [llength $straps] == 0} {
    error "floorplan: no M7 straps or M6 to M7 via on $net_name"
  }
  set shifts [expr {round($m7_pitch / $slice_m7_pitch)}]
  foreach strap $straps {
    lassign $strap left right
    for {set shift 1} {$shift < $shifts} {incr shift} {
      set offset [expr {round($shift * $slice_m7_pitch * $dbu)}]
      set new_left [expr {$left + $offset}]
      set new_right [expr {$right + $offset}]
      set inside 0
      dict for {slice_left slice_right} $slice_columns {
        set west_clear [expr {$slice_left + $halo}]
        set east_clear [expr {$slice_right - $halo}]
        if {$slice_right < $die_center} {
          set east_clear [expr {$slice_right - $pin_clearance}]
        } else {
          set west_clear [expr {$slice_left + $pin_clearance}]
        }
        if {$new_left >= $west_clear && $new_right <= $east_clear} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      odb::dbSBox_create $swire $m7 $new_left $span_bottom $new_right $span_top STRIPE
      odb::dbBox_create $pin $m7 $new_left $span_bottom $new_right $span_top
      incr added_straps
      set x [expr {($new_left + $new_right) / 2}]
      foreach m6_strap $m6_straps {
        lassign $m6_strap m6_left m6_bottom m6_right m6_top
        if {$m6_left <= $new_left && $m6_right >= $new_right && $m6_bottom >= $span_bottom && $m6_top <= $span_top} {
          odb::dbSBox_create $swire $via $x [expr {($m6_bottom + $m6_top) / 2}] STRIPE
        }
      }
    }
  }
}
puts "floorplan: $added_straps M7 straps added over the slices"

# List the feed points where the M7 straps meet the assumed M8 straps
set lines [list "# Generated by the top floorplan ([file tail [info script]]); do not edit." \
  "# net, layer, x and y in um of each point where an M8 strap at a $feed_pitch um pitch meets an M7 strap"]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set offset [dict get $feed_offsets $net_name]
  set points {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set half_width [expr {([$wire xMax] - [$wire xMin]) / 2.0 / $dbu}]
      for {set y $offset} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
        if {($y - $half_width) * $dbu >= [$wire yMin] && ($y + $half_width) * $dbu <= [$wire yMax]} {
          lappend points [list $x $y]
        }
      }
    }
  }
  foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
    lappend lines [format "%s M7 %.3f %.3f" $net_name {*}$point]
  }
}
set file [open $results_dir/supply_feeds.txt w]
puts $file [join $lines \n]
close $file
puts "floorplan: [expr {[llength $lines] - 2}] supply feed points"

# Place the pins by side, the clock at the southwest corner
set clock_y [expr {$south_margin + 2.0}]
place_pin -pin_name $clock_port -layer [lindex $horizontal_pin_layers end] -location "0 $clock_y" -force_to_die_boundary
set tech [$db getTech]
set pin_pitch [expr {double([[$tech findLayer [lindex $vertical_pin_layers 0]] getPitch]) / $dbu}]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set region $side:*

  # Centre the lane pins on the spine
  # The lanes end in the spine, so the north and south pins take the shortest stretch of their
  # edge that holds them at the pin spacing, and their lane registers the margin below them.
  if {$side in {top bottom}} {
    set half [expr {[llength $names] * $pin_spacing_tracks * $pin_pitch / $pin_slot_share / 2}]
    set region [format "%s:%.3f-%.3f" $side [expr {$spine_middle - $half}] [expr {$spine_middle + $half}]]
  }
  set_io_pin_constraint -pin_names $names -region $region
  puts "floorplan: [llength $names] pins on the $side edge, region $region"
}
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Swap the flops for scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Save the floorplan
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
puts "floorplan: done"
