# Scan chain order of the top

set tables_dir $::env(TABLES_DIR)
set top_database $::env(TOP_DATABASE)
set slice_database $::env(SLICE_DATABASE)
set chain_files [dict create a2a_top $::env(TOP_CHAINS) a2a_slice $::env(SLICE_CHAINS)]
set script_name scripts/[file tail [info script]]

proc fail {message} {
  puts "scan_chains: FAIL $message"
  exit 1
}

foreach path [concat $top_database $slice_database [dict values $chain_files]] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Find the scan inputs that a net reaches through buffers and inverters
# Returns {kind object inversions} for each flop SI, latch D, scan input pin of a block instance
# and scan output port reached. A flop's output can also feed other ports and block pins, which are
# left out.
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
      if {[$bterm getIoType] eq "OUTPUT" && [string match {test_so\[*} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term [[$iterm getMTerm] getName]
      if {[$inst isBlock]} {
        if {[string match {test_si\[*} $term]} {
          lappend found [list block $iterm $inversions]
        }
      } elseif {$term eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst $inversions]
      } elseif {$term eq "D" && [string match DLL* $master]} {
        lappend found [list latch $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master] && [dict size $seen] < 256} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master] && [dict size $seen] < 256} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# Find the input port behind a clock net, through buffers and clock gates
proc clock_root {net} {
  if {[dict exists $::clock_roots [$net getName]]} {
    return [dict get $::clock_roots [$net getName]]
  }
  set start [$net getName]
  set root ""
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $root eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach candidate [[$iterm getInst] getITerms] {
          if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
              && [[$candidate getMTerm] getName] in {CLK A}} {
            set input $candidate
          }
        }
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  if {$root eq ""} {
    fail "the clock net $start reaches no input port"
  }
  dict set ::clock_roots $start $root
  return $root
}

# Follow one chain from a net to an output port
# A block instance is crossed by its own chains, given as a dict by pin name.
proc trace_chain {net crossings} {
  set elements {}
  set inversions 0
  while {1} {
    set loads [scan_loads $net]
    set scan [lsearch -all -inline -not -exact -index 0 $loads port]
    set ports [lsearch -all -inline -exact -index 0 $loads port]
    if {[llength $scan] == 0 && [llength $ports] == 1} {
      lassign [lindex $ports 0] kind bterm extra
      return [list $elements [expr {$inversions + $extra}] [$bterm getName]]
    }
    if {[llength $scan] != 1} {
      fail "after [llength $elements] elements the chain reaches [llength $scan] scan inputs and [llength $ports] ports"
    }
    lassign [lindex $scan 0] kind object extra
    incr inversions $extra
    if {$kind eq "block"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      set key "[plain_name $inst] $pin"
      if {![dict exists $crossings $key]} {
        fail "the chain enters [plain_name $inst] at $pin, which starts no chain of its own"
      }
      lassign [dict get $crossings $key] inner_elements inner_inversions exit_pin
      foreach element $inner_elements {
        lassign $element name inner_kind clock
        set clock [clock_root [[$inst findITerm $clock] getNet]]
        lappend elements [list [plain_name $inst]/$name $inner_kind $clock]
      }
      incr inversions $inner_inversions
      set net [[$inst findITerm $exit_pin] getNet]
    } else {
      set clock [clock_root [[$object findITerm CLK] getNet]]
      lappend elements [list [plain_name $object] $kind $clock]
      if {$kind eq "flop"} {
        incr inversions
        set net [[$object findITerm QN] getNet]
      } else {
        set net [[$object findITerm Q] getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "the chain stops unconnected after [plain_name [expr {$kind eq "block" ? $inst : $object}]]"
    }
  }
}

# Read a chain file as {chain {port elements inversions}}
proc read_chain_file {path} {
  set chains {}
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain ([0-9]+) test_si\[([0-9]+)\] test_so\[([0-9]+)\] length ([0-9]+) inversions ([0-9]+)$} $line \
        -> chain port out_port length inversions]} {
      dict set chains $chain [dict create port $port length $length inversions $inversions elements {}]
    } elseif {[regexp {^  (\S+)( DLLx1)?$} $line -> name latch] && [info exists chain]} {
      dict with chains $chain {
        lappend elements [list $name [expr {$latch eq "" ? "flop" : "latch"}]]
      }
    } else {
      fail "line $number of $path is not understood: $line"
    }
  }
  close $file
  return $chains
}

# Compare a traced chain with the chain file's chain on the same port, and return its number
proc confirm {level port elements inversions} {
  set found ""
  dict for {chain entry} [dict get $::chain_file_data $level] {
    if {[dict get $entry port] == $port} {
      set found $chain
      break
    }
  }
  if {$found eq ""} {
    fail "$level has a chain on test_si\[$port\] that the chain file does not list"
  }
  set chain $found
  set listed [dict get $entry elements]
  set traced [lmap element $elements {lrange $element 0 1}]
  if {$traced ne $listed} {
    for {set position 0} {[lindex $traced $position] eq [lindex $listed $position]} {incr position} {}
    fail "$level chain $chain differs from the chain file at element $position: [lindex $traced $position 0] in the netlist, [lindex $listed $position 0] in the file"
  }
  set length [llength [lsearch -all -index 1 $elements flop]]
  if {$length != [dict get $entry length]} {
    fail "$level chain $chain has $length flops in the netlist and states length [dict get $entry length] in the file"
  }
  if {$inversions % 2 != [dict get $entry inversions] % 2} {
    fail "$level chain $chain inverts $inversions times in the netlist and [dict get $entry inversions] times in the file"
  }
  return $chain
}

# Count the scan flops of a level
proc scan_flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set chain_file_data {}
dict for {level path} $chain_files {
  dict set chain_file_data $level [read_chain_file $path]
}

# Trace the slice's chains in its own database
set clock_roots {}
read_db $slice_database
set block [ord::get_db_block]
set slice_chains {}
set slice_flops 0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^test_si\[([0-9]+)\]$} $bterm -> port]} {
    continue
  }
  lassign [trace_chain [[$block findBTerm $bterm] getNet] {}] elements inversions exit_port
  if {$exit_port ne "test_so\[$port\]"} {
    fail "a2a_slice $bterm ends at $exit_port"
  }
  confirm a2a_slice $port $elements $inversions
  dict set slice_chains "$bterm" [list $elements $inversions $exit_port]
  incr slice_flops [llength [lsearch -all -index 1 $elements flop]]
}
if {$slice_flops != [scan_flop_count $block]} {
  fail "the slice's chains hold $slice_flops flops of [scan_flop_count $block]"
}
puts "scan_chains: [dict size $slice_chains] chains of a2a_slice traced, $slice_flops flops, same order as the chain file"
ord::clear

# Trace the top's chains, crossing each slice by its own chains
read_db $top_database
set block [ord::get_db_block]
set clock_roots {}
set crossings {}
set slice_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "a2a_slice"} {
    continue
  }
  incr slice_count
  dict for {pin record} $slice_chains {
    dict set crossings "[plain_name $inst] $pin" $record
  }
}
set chains {}
set spine_flops 0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^test_si\[([0-9]+)\]$} $bterm -> port]} {
    continue
  }
  lassign [trace_chain [[$block findBTerm $bterm] getNet] $crossings] elements inversions exit_port
  set levels [lsort -unique [lmap element $elements {
    expr {[regexp {^(u_slice[0-9]+)/} [lindex $element 0] -> level] ? $level : "spine"}
  }]]
  if {[llength $levels] != 1} {
    fail "$bterm runs through [join $levels {, }]"
  }
  set level [lindex $levels 0]
  if {$level eq "spine"} {
    set chain [confirm a2a_top $port $elements $inversions]
    incr spine_flops [llength [lsearch -all -index 1 $elements flop]]
  } else {
    # Name the slice's own chain by the slice pin that the top port reaches
    set first_net [[$block findBTerm $bterm] getNet]
    set entry [lsearch -inline -exact -index 0 [scan_loads $first_net] block]
    regexp {\[([0-9]+)\]} [[[lindex $entry 1] getMTerm] getName] -> chain
  }
  dict set chains $port [list $exit_port $level $chain $elements $inversions]
}
if {[dict size $chains] != 56} {
  fail "[dict size $chains] chains traced in a2a_top, not 56"
}
if {$spine_flops != [scan_flop_count $block]} {
  fail "the spine's chains hold $spine_flops flops of [scan_flop_count $block]"
}

# Check that the chains hold every latch of the top
set lockups {}
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    lappend lockups [plain_name $inst]
  }
}
set used_lockups {}
dict for {port record} $chains {
  foreach element [lsearch -all -inline -index 1 [lindex $record 3] latch] {
    if {![string match */* [lindex $element 0]]} {
      lappend used_lockups [lindex $element 0]
    }
  }
}
if {[lsort -dictionary $used_lockups] ne [lsort -dictionary $lockups]} {
  fail "the chains hold the latches [lsort -dictionary $used_lockups] and the top [lsort -dictionary $lockups]"
}
puts "scan_chains: 56 chains of a2a_top traced through $slice_count slices, $spine_flops spine flops, spine chains the same as the chain file"

# Summarize the clocks of a chain in order, with the flops on each
proc clock_summary {elements} {
  set runs {}
  foreach element $elements {
    lassign $element name kind clock
    if {$kind ne "flop"} {
      continue
    }
    if {[llength $runs] == 0 || [lindex $runs end 0] ne $clock} {
      lappend runs [list $clock 0]
    }
    lset runs end 1 [expr {[lindex $runs end 1] + 1}]
  }
  return [join [lmap run $runs {format "%s (%d)" {*}$run}] ", "]
}

# Write the full order
set header [list "# Generated by $script_name from the routed databases of a2a_top and a2a_slice; do not edit." \
  "# Each chain gives its scan in and scan out ports of a2a_top, the level and the level's own chain," \
  "# its length in flops, the inversions between the ports, and its clocks with their flops in order." \
  "# Its elements follow from scan in to scan out, each flop by its instance in a2a_top and each" \
  "# lockup latch marked DLLx1."]
file mkdir $tables_dir
set file [open $tables_dir/scan_chains.txt w]
puts $file [join $header \n]
dict for {port record} $chains {
  lassign $record exit_port level chain elements inversions
  set length [llength [lsearch -all -index 1 $elements flop]]
  puts $file "chain $port test_si\[$port\] $exit_port level $level chain $chain length $length inversions $inversions clocks [clock_summary $elements]"
  foreach element $elements {
    lassign $element name kind
    puts $file "  $name[expr {$kind eq "latch" ? " DLLx1" : ""}]"
  }
}
close $file

# Write the summary table
set lines [list ".. Generated by $script_name from both routed databases; do not edit." "" \
  ".. list-table:: Scan chains of a2a_top" \
  "   :header-rows: 1" \
  "   :widths: 7 9 9 10 7 14 10 17 17" \
  "" \
  "   * - Chain" \
  "     - Scan in" \
  "     - Scan out" \
  "     - Level, chain" \
  "     - Length" \
  "     - Clocks (flops)" \
  "     - Lockup latches" \
  "     - First flop" \
  "     - Last flop"]
dict for {port record} $chains {
  lassign $record exit_port level chain elements inversions
  set flops [lsearch -all -inline -index 1 $elements flop]
  set latches [lmap element [lsearch -all -inline -index 1 $elements latch] {lindex $element 0}]
  lappend lines "   * - $port" "     - ``test_si\[$port\]``" "     - ``$exit_port``" "     - $level, $chain" \
    "     - [llength $flops]" "     - [clock_summary $elements]" \
    "     - [expr {[llength $latches] ? "``[join $latches {``, ``}]``" : "None"}]" \
    "     - ``[lindex $flops 0 0]``" "     - ``[lindex $flops end 0]``"
}
set file [open $tables_dir/scan_chains.rst w]
puts $file [join $lines \n]
close $file
puts "scan_chains: [dict size $chains] chains written to $tables_dir/scan_chains.txt and scan_chains.rst"
