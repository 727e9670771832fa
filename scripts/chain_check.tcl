# Scan chains against the chain file and the routed netlist

set level $::env(LEVEL)
set chain_file $::env(CHECK_CHAINS)
set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "chains: PASS $name: $detail"
  } else {
    puts "chains: FAIL $name: $detail"
    incr ::failures
  }
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Find the scan inputs that a net reaches through buffers and inverters, with the inversions on the way
# Returns a list of {instance inversions} and the ports reached, as {port name inversions}.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue head]
    lassign $head net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term [[$iterm getMTerm] getName]
      if {($term eq "SI" && [string match SDFH* $master]) || ($term eq "D" && [string match DLL* $master])} {
        lappend found [list $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master] && [dict size $seen] < 256} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master] && [dict size $seen] < 256} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

if {[catch {
  foreach path [concat $chain_file $::env(CHECK_NETLISTS)] {
    if {![file isfile $path]} {
      error "no file $path"
    }
  }

  # Read the chain file
  set chains {}
  set file [open $chain_file]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain ([0-9]+) (test_si\[([0-9]+)\]) (test_so\[([0-9]+)\]) length ([0-9]+) inversions ([0-9]+)$} $line \
        -> chain scan_in in_port scan_out out_port length inversions]} {
      if {$in_port ne $out_port} {
        error "line $number: chain $chain runs from $scan_in to $scan_out"
      }
      dict set chains $chain [dict create port $in_port length $length inversions $inversions elements {}]
    } elseif {[regexp {^  (\S+)( DLLx1)?$} $line -> element latch] && [info exists chain]} {
      dict with chains $chain {
        lappend elements [list $element [expr {$latch ne ""}]]
      }
    } else {
      error "line $number of $chain_file is not understood: $line"
    }
  }
  close $file
  puts "chains: $level, [dict size $chains] chains in $chain_file"

  # Read the routed netlist
  source $::env(FLOW_DIR)/common/corners.tcl
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $::env(CHECK_TOP)
  set block [ord::get_db_block]

  # List the flops that the file chains, each once
  set chained {}
  set repeated {}
  dict for {chain record} $chains {
    foreach element [dict get $record elements] {
      lassign $element name latch
      if {[dict exists $chained $name]} {
        lappend repeated $name
      }
      dict set chained $name $latch
    }
  }
  check repeats [expr {[llength $repeated] == 0}] \
    "[llength $repeated] elements listed twice[expr {[llength $repeated] ? ", such as [lrange $repeated 0 2]" : ""}]"

  # Follow each chain of the file through the netlist
  set lengths {}
  dict for {chain record} $chains {
    set port [dict get $record port]
    set elements [dict get $record elements]
    set flops [llength [lsearch -all -index 1 $elements 0]]
    set problems {}
    if {$flops != [dict get $record length]} {
      lappend problems "the file states length [dict get $record length] and lists $flops flops"
    }
    set bterm [$block findBTerm "test_si\[$port\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set inversions 0
    set position 0
    foreach element $elements {
      lassign $element name latch
      set loads [lsearch -all -inline -not -exact -index 0 [scan_loads $net] port]
      if {[llength $loads] != 1} {
        lappend problems "element $position ($name) is fed by [llength $loads] scan inputs in the netlist, not one"
        break
      }
      lassign [lindex $loads 0] inst extra
      if {[plain_name $inst] ne $name} {
        lappend problems "element $position is $name in the file and [plain_name $inst] in the netlist"
        break
      }
      set inversions [expr {$inversions + $extra + ($latch ? 0 : 1)}]
      set net [[$inst findITerm [expr {$latch ? "Q" : "QN"}]] getNet]
      incr position
    }
    if {[llength $problems] == 0} {
      set ends [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 [scan_loads $net] port] "test_so\[$port\]"]
      if {[llength $ends] != 1} {
        lappend problems "the last element does not reach test_so\[$port\]"
      } else {
        incr inversions [lindex $ends 0 2]
        if {$inversions % 2 != [dict get $record inversions] % 2} {
          lappend problems "the netlist inverts $inversions times and the file [dict get $record inversions] times"
        }
      }
    }
    lappend lengths $flops
    check "chain $chain" [expr {[llength $problems] == 0}] \
      "test_si\[$port\] to test_so\[$port\], $flops flops, [expr {[llength $problems] ? [join $problems {, }] : "$inversions inversions in the netlist and [dict get $record inversions] in the file, same polarity"}]"
  }

  # Check that the file lists every scan flop of this level and nothing else
  # Flops under a slice instance belong to the slice's own chain file.
  set missing {}
  set scan_flops 0
  set found {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {[string match */* $name] || !([string match SDFH* $master] || [string match DLL* $master])} {
      continue
    }
    dict set found $name 1
    if {[string match SDFH* $master]} {
      incr scan_flops
      if {![dict exists $chained $name]} {
        lappend missing $name
      }
    }
  }
  set unknown {}
  foreach name [dict keys $chained] {
    if {![dict exists $found $name]} {
      lappend unknown $name
    }
  }
  check coverage [expr {[llength $missing] == 0 && [llength $unknown] == 0 && $scan_flops > 0}] \
    "[expr {$scan_flops - [llength $missing]}] of $scan_flops scan flops in the file[expr {[llength $missing] ? ", missing [lrange $missing 0 2]" : ""}][expr {[llength $unknown] ? ", [llength $unknown] listed but not in the netlist, such as [lrange $unknown 0 2]" : ""}]"

  # Hold the count and the spread of lengths to the limits
  check count [expr {[dict size $chains] == $::env(CHAIN_COUNT)}] "[dict size $chains] chains, limit $::env(CHAIN_COUNT)"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  check lengths [expr {$spread <= $::env(CHAIN_SPREAD_LIMIT)}] \
    [format "%d to %d flops, %.1f%% apart, limit %s%%" $shortest $longest $spread $::env(CHAIN_SPREAD_LIMIT)]
} message]} {
  puts "chains: FAIL $level could not be checked: $message"
  incr failures
}

puts "chains: $level, $failures failures"
exit [expr {$failures > 0}]
