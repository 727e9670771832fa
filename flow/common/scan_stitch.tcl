# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock net, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set name [[$iterm getMTerm] getName]
        if {$name in {CLK A}} {
          set input $iterm
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops west to east along the upper half of a band and back along the lower half
proc band_order {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  return [concat [lsort -real -index 1 $upper] [lsort -real -decreasing -index 1 $lower]]
}

# Collect the scan flops with their place and clock
set clock_of_net {}
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $clock_of_net $net_name]} {
    dict set clock_of_net $net_name [clock_root $clock_net]
  }
  set clock [dict get $clock_of_net $net_name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $x $y $clock]
  dict set domain_of $inst $clock
}
set clocks {}
foreach flop $flops {
  dict incr clocks [lindex $flop 3]
}
dict for {clock count} $clocks {
  puts "scan: $count flops on clock [expr {$clock eq {} ? {(none found)} : $clock}]"
}

# Mark first synchronizer stages
# A first stage is found by the synchronizer wrapper's register name, or as a flop whose data
# comes from a flop of another clock through buffers and inverters.
proc data_source {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set first_stage {}
foreach flop $flops {
  lassign $flop inst x y clock
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    dict set first_stage $inst 1
    continue
  }
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
    dict set first_stage $inst 1
  }
}
puts "scan: [dict size $first_stage] first synchronizer stages"

# Split the flops into bands of equal length, north to south
set head_flops {}
set core_flops {}
foreach flop $flops {
  if {$scan_head_clock ne "" && [lindex $flop 3] eq $scan_head_clock} {
    lappend head_flops $flop
  } else {
    lappend core_flops $flop
  }
}
set total [llength $flops]
set core_flops [lsort -real -decreasing -index 2 $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  set count [expr {$end - $chain * $total / $scan_chains}]
  if {$chain == 0} {
    set count [expr {$count - [llength $head_flops]}]
  }
  set band [lrange $core_flops $start [expr {$start + $count - 1}]]
  set start [expr {$start + $count}]
  set order {}
  if {$chain == 0 && [llength $head_flops] > 0} {
    set order [band_order $head_flops]
    lappend order lockup
  }
  lappend chains [concat $order [band_order $band]]
}

# Keep each chain from ending on a first synchronizer stage
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k > 0 && [dict exists $first_stage [lindex $order $k 0]]} {incr k -1} {}
  if {$k != $last} {
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    lset chains $chain $order
  }
}

# Remove the cells that drove a scan output before stitching, once nothing reads them
# Synthesis drives each tied-off scan output through a buffer of its own from a shared tie, so
# the walk goes back through buffers and inverters to the tie.
proc drop_unread_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set input "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV|TIE)} $master]} {
        return
      }
      if {![string match TIE* $master]} {
        set input [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

# Stitch each chain from test_si to test_so
set lines [list "# Generated by the placement stage's scan stitching ([file tail [info script]]); do not edit." \
  "# chain, ports, length in flops and QN inversions, then each element from scan in to scan out"]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_port_offset + $chain}]
  set scan_in [$block findBTerm "test_si\[$port\]"]
  set scan_out [$block findBTerm "test_so\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "test_si\[$port\]"]
    $scan_in connect $net
  }
  set length 0
  set elements {}
  set previous ""
  foreach element [lindex $chains $chain] {
    if {$element eq "lockup"} {
      # Hold the last head flop's data for half a cycle of its own clock before the core flops
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_$chain]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $net
      lappend elements "  [$latch getName] DLLx1"
      continue
    }
    set inst [lindex $element 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
    lappend elements "  [string map {\\ {}} [$inst getName]]"
    set previous $inst
    incr length
  }
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  drop_unread_driver $tie_net
  lappend lengths $length
  lappend lines "chain $chain test_si\[$port\] test_so\[$port\] length $length inversions $length"
  lappend lines {*}$elements
}
puts "scan: $scan_chains chains, lengths $lengths"
set file [open $results_dir/chains.txt w]
puts $file [join $lines \n]
close $file
