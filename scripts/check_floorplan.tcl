# Floorplan and scan check

set level $::env(LEVEL)
set results_dir $::env(RESULTS_DIR)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$results_dir/2_place.odb"}]
set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Find the scan input fed by a net, through buffers and inverters that repair added
proc next_element {net depth} {
  foreach iterm [$net getITerms] {
    set term [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {($term eq "SI" && [string match SDFH* $master]) || ($term eq "D" && [string match DLL* $master])} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        set next [next_element $output [expr {$depth - 1}]]
        if {$next ne ""} {
          return $next
        }
      }
    }
  }
  return ""
}

# Find whether a net reaches a port, through buffers and inverters
proc reaches_port {net name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $name [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Follow a chain from its scan input to its scan output
proc trace_chain {block port} {
  set net [[$block findBTerm "test_si\[$port\]"] getNet]
  set elements {}
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    if {[reaches_port $net "test_so\[$port\]" 256]} {
      return $elements
    }
    set next [next_element $net 256]
    if {$next eq ""} {
      return ""
    }
    lappend elements $next
    set output [expr {[string match DLL* [[$next getMaster] getName]] ? "Q" : "QN"}]
    set net [[$next findITerm $output] getNet]
  }
  return ""
}

# Find the port behind a net through buffers
proc driving_port {net} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

if {[catch {
  source $::env(FLOW_DIR)/common/setup.tcl
  source $::env(FLOW_DIR)/$level/settings.tcl
  read_db $database
  puts "check: $level, $database"
  set block [ord::get_db_block]
  lassign [box_microns [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
  lassign [box_microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set die_width [expr {$die_x2 - $die_x1}]
  set die_height [expr {$die_y2 - $die_y1}]

  # Check placement
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  check placement [expr {$unplaced == 0}] "$unplaced instances unplaced"

  # Check the routing layers against the specification's limits
  set limits [open [file join [file dirname $::env(FLOW_DIR)] signoff $level.limits.toml]]
  set limit_layer ""
  foreach line [split [read $limits] \n] {
    regexp {^top_layer\s*=\s*"([^"]+)"} $line -> limit_layer
  }
  close $limits
  check routing_layers [expr {$max_routing_layer eq $limit_layer && $min_routing_layer eq "M2"}] \
    "flow routes $min_routing_layer to $max_routing_layer, limit $limit_layer"
  set high_pins 0
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          dict set supply_layers $layer 1
        } elseif {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]} {
          incr high_pins
        }
      }
    }
  }
  check pin_layers [expr {$high_pins == 0}] "$high_pins signal pins above $max_routing_layer"

  # Check halos: no row within the halo of a macro
  set halo [expr {$level eq "a2a_slice" ? $macro_halo : $slice_halo}]
  set intruders 0
  set macros 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    incr macros
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    set hx1 [expr {$x1 - $halo + 0.01}]
    set hy1 [expr {$y1 - $halo + 0.01}]
    set hx2 [expr {$x2 + $halo - 0.01}]
    set hy2 [expr {$y2 + $halo - 0.01}]
    foreach row [$block getRows] {
      lassign [box_microns [$row getBBox]] rx1 ry1 rx2 ry2
      if {$rx1 < $hx2 && $rx2 > $hx1 && $ry1 < $hy2 && $ry2 > $hy1} {
        incr intruders
      }
    }
  }
  check halos [expr {$intruders == 0 && $macros > 0}] "$intruders rows inside the [format %.2f $halo] um halos of $macros macros"

  if {$level eq "a2a_slice"} {
    # Check the outline and utilization
    set ratio [expr {$die_width / $die_height}]
    check aspect [expr {abs($ratio - 2.0 / 3.0) < 0.02}] [format "%.2f x %.2f um, width/height %.3f" $die_width $die_height $ratio]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / (($core_x2 - $core_x1) * ($core_y2 - $core_y1))}]
    check utilization [expr {abs($utilization - 100 * $utilization_target) <= 3.0}] \
      [format "%.1f%% of the core, target %.0f%%" $utilization [expr {100 * $utilization_target}]]

    # Check the bank block
    set srams {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [list $inst {*}[box_microns [$inst getBBox]] [$inst getOrient]]
      }
    }
    check sram_count [expr {[llength $srams] == 8}] "[llength $srams] of $sram_master"
    set middle [expr {($die_y1 + $die_y2) / 2}]
    set columns [lsort -real -unique [lmap sram $srams {lindex $sram 1}]]
    set wrong {}
    set east 0.0
    set block_bottom $die_y2
    set block_top $die_y1
    foreach sram $srams {
      lassign $sram inst x1 y1 x2 y2 orient
      set column [lsearch -real $columns $x1]
      set row [expr {$y1 > $middle ? 1 : 0}]
      set expected [lindex {{MY R0 MY R0} {R180 MX R180 MX}} $row $column]
      if {$orient ne $expected} {
        lappend wrong "[$inst getName] $orient, not $expected"
      }
      set east [expr {max($east, $x2)}]
      set block_bottom [expr {min($block_bottom, $y1)}]
      set block_top [expr {max($block_top, $y2)}]
    }
    check sram_orientation [expr {[llength $wrong] == 0 && [llength $columns] == 4}] \
      [expr {[llength $wrong] ? [join $wrong {, }] : "pins face the channels, controls face the escape gap"}]
    set offset [expr {abs(($block_bottom - $die_y1) - ($die_y2 - $block_top))}]
    check bank_block [expr {abs($east - $core_x2) < 0.1 && $offset < 1.0}] \
      [format "east edge %.2f um from the core edge, centred within %.2f um" [expr {$core_x2 - $east}] $offset]
    set channels {}
    foreach {left right} {0 1 2 3} {
      lappend channels [format %.2f [expr {[lindex $columns $right] - [lindex $columns $left] - [lindex [lindex $srams 0] 3] + [lindex [lindex $srams 0] 1]}]]
    }
    check pin_channels [expr {abs([lindex $channels 0] - $pin_channel) < 0.1 && abs([lindex $channels 1] - $pin_channel) < 0.1}] \
      "channels $channels um"

    set hard 0
    set partial 0
    foreach blockage [$block getBlockages] {
      if {[$blockage getMaxDensity] > 0} {
        incr partial
      } else {
        incr hard
      }
    }
    check blockages [expr {$hard >= 2 && $partial >= 4}] "$hard hard blockages, $partial partial blockages in the pin channels"

    # Check that every signal pin is on the spine-facing edge
    set off_edge {}
    set pins 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr pins
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[microns [$box xMin]] > $die_x1 + 0.001 || [[$box getTechLayer] getName] ne $pin_layer} {
            lappend off_edge [$bterm getName]
          }
        }
      }
    }
    check pin_edge [expr {[llength $off_edge] == 0 && $pins > 0}] \
      "[expr {$pins - [llength $off_edge]}] of $pins pins on the west edge on $pin_layer[expr {[llength $off_edge] ? ", not [lrange $off_edge 0 4]" : ""}]"
    check supply_pins [expr {[dict keys $supply_layers] eq $supply_pin_layer}] "supply pins on [dict keys $supply_layers]"
  } else {
    # Check the slices' places and orientation
    set spine_left $die_x2
    set spine_right $die_x1
    set north_bottom $die_y2
    set north_top $die_y1
    set south_top $die_y1
    set south_bottom $die_y2
    foreach {name place} $slice_places {
      lassign $place side half orient
      set inst [$block findInst $name]
      lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
      set ok [expr {[$inst getOrient] eq $orient}]
      if {$side eq "west"} {
        set ok [expr {$ok && $x2 < ($die_x1 + $die_x2) / 2}]
        set spine_left [expr {min($spine_left, $x2)}]
      } else {
        set ok [expr {$ok && $x1 > ($die_x1 + $die_x2) / 2}]
        set spine_right [expr {max($spine_right, $x1)}]
      }
      if {$half eq "north"} {
        set ok [expr {$ok && $y1 > ($die_y1 + $die_y2) / 2}]
        set north_bottom [expr {min($north_bottom, $y1)}]
        set north_top [expr {max($north_top, $y2)}]
      } else {
        set ok [expr {$ok && $y2 < ($die_y1 + $die_y2) / 2}]
        set south_top [expr {max($south_top, $y2)}]
        set south_bottom [expr {min($south_bottom, $y1)}]
      }
      check slice_$name $ok "[$inst getOrient] at [format {%.2f %.2f} $x1 $y1], $half $side, expected $orient"
    }
    set spine [expr {$spine_right - $spine_left}]
    set channel [expr {$north_bottom - $south_top}]
    check spine_width [expr {abs($spine - $spine_width) < 0.01}] [format "%.2f um, expected %.2f" $spine $spine_width]
    set soft 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        incr soft
      }
    }
    check blockages [expr {$soft >= 2}] "$soft soft blockages over the channel"
    check slice_channel [expr {$channel <= 10.0 && $channel > 0}] [format "%.2f um between north and south slices" $channel]

    # Check the margins and that no row lies in the east margin
    set south [expr {$south_bottom - $die_y1}]
    set north [expr {$die_y2 - $north_top}]
    check margins [expr {abs($south - $south_margin) < 0.01 && abs($north - $north_margin) < 0.01}] \
      [format "south %.2f um, north %.2f um, expected %.2f and %.2f" $south $north $south_margin $north_margin]
    set east_rows 0
    foreach row [$block getRows] {
      if {[microns [[$row getBBox] xMax]] > $die_x2 - $side_margin + 0.001} {
        incr east_rows
      }
    }
    check east_margin [expr {$east_rows == 0}] "$east_rows rows reach into the east margin"

    # Check that no placement region fences the spine
    # The placer keeps every cell outside a group out of its region, which once left a quarter
    # of the spine at 1% utilization and the margins beside it at up to 85%.
    set regions [lmap region [$block getRegions] {$region getName}]
    check regions [expr {[llength $regions] == 0}] "[llength $regions] placement regions ($regions)"
    set tables 0
    set table_ok 1
    set table_top 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master} {
        incr tables
        lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
        set table_top [expr {max($table_top, $y2)}]
        if {$y1 < $die_y2 * 0.7 || $x1 < $spine_left || $x2 > $spine_right || [$inst getOrient] ne "R0"} {
          set table_ok 0
        }
      }
    }
    set table_ok [expr {$table_ok && $die_y2 - $north_margin - $table_top < 2.16}]
    check tables [expr {$table_ok && $tables == 2}] \
      [format "%d table SRAMs in the spine's north end, facing west (R0), the upper one %.2f um below the north margin" \
        $tables [expr {$die_y2 - $north_margin - $table_top}]]

    # Check the pin sides
    set misplaced {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set side ""
      foreach {edge patterns} $pin_sides {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set side $edge
          }
        }
      }
      if {$name eq $clock_port} {
        set side left
      }
      lassign [box_microns [$bterm getBBox]] x1 y1 x2 y2
      set actual [expr {$x1 <= $die_x1 + 0.001 ? "left" : $y2 >= $die_y2 - 0.001 ? "top" : $y1 <= $die_y1 + 0.001 ? "bottom" : "right"}]
      if {$side ne $actual || ($name eq $clock_port && $y1 > $die_y1 + 0.1 * $die_height)} {
        lappend misplaced $name
      }
    }
    check pin_sides [expr {[llength $misplaced] == 0}] \
      [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, such as [lrange $misplaced 0 4]" : "host north, network south, APB and test west, $clock_port at the southwest corner"}]
    check supply_pins [expr {"M7" in [dict keys $supply_layers]}] "supply pins on [dict keys $supply_layers]"

    # Check that the north and south pins stay within their stretch centred on the spine
    set pitch [microns [[[$block getTech] findLayer [lindex $vertical_pin_layers 0]] getPitch]]
    set middle [expr {($spine_left + $spine_right) / 2}]
    foreach {side edge_y} [list top $die_y2 bottom $die_y1] {
      set count 0
      set reach 0.0
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq $clock_port} {
          continue
        }
        lassign [box_microns [$bterm getBBox]] x1 y1 x2 y2
        if {($side eq "top" && $y2 >= $edge_y - 0.001) || ($side eq "bottom" && $y1 <= $edge_y + 0.001)} {
          incr count
          set reach [expr {max($reach, abs(($x1 + $x2) / 2 - $middle))}]
        }
      }
      set half [expr {$count * $pin_spacing_tracks * $pitch / $pin_slot_share / 2 + $pitch}]
      check pin_stretch_$side [expr {$count > 0 && $reach <= $half}] \
        [format "%d pins reach %.1f um from the spine's centre, limit %.1f um" $count $reach $half]
    }
  }

  # Check the scan chains
  set lengths {}
  set chained {}
  set broken {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_port_offset + $chain}]
    set elements [trace_chain $block $port]
    if {$elements eq ""} {
      lappend broken $port
      continue
    }
    set flops 0
    foreach element $elements {
      if {[string match SDFH* [[$element getMaster] getName]]} {
        incr flops
        dict set chained $element 1
      }
    }
    lappend lengths $flops
    set last [lindex $elements end]
    if {[string match $synchronizer_first_stage [$last getName]]} {
      lappend broken "$port ends on [$last getName]"
    }
    if {$chain == 0 && $scan_head_clock ne ""} {
      set latch [lsearch -glob [lmap element $elements {[$element getMaster] getName}] DLL*]
      if {$latch < 1} {
        lappend broken "$port has no lockup latch behind its head"
      }
    }
  }
  set scan_flops 0
  set enable_ok 0
  set gates 0
  set gates_ok 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
      if {[driving_port [[$inst findITerm SE] getNet]] eq "test_se"} {
        incr enable_ok
      }
    } elseif {[string match ICG* $master]} {
      incr gates
      if {[driving_port [[$inst findITerm SE] getNet]] eq "test_se"} {
        incr gates_ok
      }
    }
  }
  check scan_chains [expr {[llength $broken] == 0 && [llength $lengths] == $scan_chains}] \
    "[llength $lengths] of $scan_chains chains traced[expr {[llength $broken] ? ", broken: $broken" : ""}]"
  set shortest [tcl::mathfunc::min 0 {*}$lengths]
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
  }
  check scan_lengths [expr {[llength $lengths] > 0 && $longest <= 1.1 * $shortest}] "lengths $shortest to $longest"
  check scan_coverage [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops on a chain"
  check scan_enable [expr {$enable_ok == $scan_flops && $scan_flops > 0}] "$enable_ok of $scan_flops scan enables driven from test_se"
  check clock_gate_enable [expr {$gates_ok == $gates}] "$gates_ok of $gates clock gate test enables driven from test_se"

  # Check that no cell drives only nets that nothing reads, such as the old driver of a stitched scan output
  set unread {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    set outputs 0
    set read 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        incr read
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr read
          break
        }
      }
    }
    if {$outputs > 0 && $read == 0} {
      lappend unread "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  check unread_cells [expr {[llength $unread] == 0}] \
    "[llength $unread] cells drive nothing[expr {[llength $unread] ? ", such as [lrange $unread 0 3]" : ""}]"
} message]} {
  puts "check: FAIL $level could not be checked: $message"
  incr failures
}

puts "check: $level, $failures failures"
exit [expr {$failures > 0}]
