# Placed design checks

set level $::env(LEVEL)
set results_dir $::env(RESULTS_DIR)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$results_dir/2_place.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$results_dir/2_place.v"}]
set sdc_dir [file dirname $::env(SDC)]
set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "ci: PASS $name: $detail"
  } else {
    puts "ci: FAIL $name: $detail"
    incr ::failures
  }
}

proc list_items {name items} {
  foreach item $items {
    puts "ci:   $name: $item"
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

if {[catch {
  source $::env(FLOW_DIR)/common/setup.tcl
  source $::env(FLOW_DIR)/$level/settings.tcl
  read_db $database
  puts "ci: $level, $database"
  set block [ord::get_db_block]

  # Write the placed netlist without cells that have no signal pins, such as taps
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $netlist
  puts "ci: wrote $netlist"

  # Read each mode's constraints and check them
  # Each set_mode starts a mode without constraints, and the one timing scene moves to it, so the
  # note that the previous mode is left without a scene is expected and muted.
  suppress_message STA 3373
  foreach mode {func bist shift} {
    set sdc $sdc_dir/$mode.sdc
    set_mode $mode
    puts "ci: $mode mode, $sdc"
    set sdc_messages ""
    if {[catch {tee -quiet -variable sdc_messages [list read_sdc $sdc]} error]} {
      append sdc_messages "\nread_sdc stopped: $error"
    }
    set sdc_lines [lsearch -all -inline -not [split $sdc_messages \n] {}]
    list_items "$mode sdc" $sdc_lines
    check "$mode sdc" [expr {[llength $sdc_lines] == 0}] \
      "[llength $sdc_lines] messages while reading [file tail $sdc], each a command or name that matches nothing"

    # Sort the timing setup warnings by kind
    # Every line is either a count or a name under it; any other line fails the check.
    set setup_report ""
    set setup_clean [tee -quiet -variable setup_report {check_setup -verbose}]
    set unconstrained {}
    set gaps {}
    set unparsed {}
    set kind ""
    set expected 0
    set counts_match 1
    foreach line [split $setup_report \n] {
      if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.+)\.$} $line -> count what]} {
        if {$kind ne "" && $expected != 0} {
          set counts_match 0
        }
        set kind $what
        set expected $count
      } elseif {[regexp {^\s+(\S.*)$} $line -> name] && $kind ne ""} {
        if {[string match "*unconstrained endpoint*" $kind]} {
          lappend unconstrained $name
        } else {
          lappend gaps "$kind: $name"
        }
        incr expected -1
      } elseif {[string trim $line] ne ""} {
        lappend unparsed $line
      }
    }
    if {$expected != 0} {
      set counts_match 0
    }
    list_items "$mode unconstrained" $unconstrained
    check "$mode endpoints" [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints"
    list_items "$mode setup" [concat $gaps $unparsed]
    check "$mode setup" [expr {[llength $gaps] == 0 && [llength $unparsed] == 0 && $counts_match \
      && ($setup_clean == 1) == ([llength $unconstrained] + [llength $gaps] == 0)}] \
      "[llength $gaps] other timing setup warnings, [llength $unparsed] unparsed lines"
  }

  # Check the macros against the core, the row grid and each other
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set macros {}
  set illegal {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend illegal "$name is unplaced"
      continue
    }
    if {![$inst isFixed]} {
      lappend illegal "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend illegal "$name at ([microns $x1] [microns $y1]) ([microns $x2] [microns $y2]) leaves the core"
    }
    if {($x1 - [$core xMin]) % $site_width != 0 || ($y1 - [$core yMin]) % $row_height != 0} {
      lappend illegal "$name at ([microns $x1] [microns $y1]) is off the site and row grid"
    }
    foreach other $macros {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 - $halo < $ox2 && $x2 + $halo > $ox1 && $y1 - $halo < $oy2 && $y2 + $halo > $oy1} {
        lappend illegal "$name overlaps $other_name or its [microns $halo] um halo"
      }
    }
    lappend macros [list $name $x1 $y1 $x2 $y2]
  }
  list_items macros $illegal
  check macros [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
    "[llength $macros] placed macros, [llength $illegal] faults"

  # Check that every supply pin is on a supply net of its kind
  set supply_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supply_nets $net
    }
  }
  set supply_pins 0
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif {[$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] ($type) is on [$net getName] ([$net getSigType])"
      }
    }
  }
  list_items "supply pins" $loose
  check "supply pins" [expr {$supply_pins > 0 && [llength $loose] == 0}] \
    "$supply_pins supply pins, [llength $loose] not on a supply net of their kind"

  # Check that each supply net's shapes and pins are joined
  foreach net $supply_nets {
    set net_name [$net getName]
    set grid_messages ""
    set status [catch {tee -quiet -variable grid_messages [list check_power_grid -net $net_name]} result]
    set ok [expr {$status == 0 && $result == 1}]
    if {!$ok} {
      list_items "$net_name grid" [lsearch -all -inline -not [split $grid_messages \n] {}]
    }
    check "$net_name grid" $ok \
      [expr {$status ? "check_power_grid stopped: $result" : "check_power_grid returned $result"}]
  }
  check "supply nets" [expr {[llength $supply_nets] >= 2}] "[llength $supply_nets] supply nets"
} error]} {
  check run 0 "the checks stopped: $error"
}

# Report the verdict
if {$failures} {
  puts "ci: $level FAILED, $failures checks"
  exit 1
}
puts "ci: $level PASSED"
