# Top's Liberty view against flat timing

set check_prefix handoff
if {[catch {
  source $::env(HANDOFF_FLAT_DESIGN)
} message]} {
  puts "handoff: FAIL port comparison, the flat top could not be read: $message"
  exit 1
}
if {$failures > 0} {
  puts "handoff: FAIL port comparison, the flat top did not read cleanly"
  exit 1
}

# Read the view's text
set stream [open $::env(HANDOFF_LIBERTY)]
set liberty [read $stream]
close $stream

# Body of the brace group that opens first at or after an index
proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
        }
      }
    }
  }
  error "unclosed group at $start"
}

proc numbers {list} {
  lmap value [split [string map {" " "" "\\" "" "\n" ""} $list] ,] {expr {double($value)}}
}

proc template_index {name axis} {
  set start [string first "lu_table_template($name)" $::liberty]
  if {$start < 0 || ![regexp "index_$axis\\(\"(\[^\"\]+)\"\\)" [group_body $::liberty $start] match values]} {
    error "no index_$axis in template $name"
  }
  return [numbers $values]
}

# First row of a table, with its template's second index
proc table_row {timing table} {
  set start [string first "$table\(" $timing]
  if {$start < 0} {
    error "no $table table"
  }
  regexp "$table\\((\[^)\]+)\\)" [string range $timing $start end] match template
  regexp {values\(\s*"([^"]+)"} [group_body $timing $start] match row
  return [list [numbers $row] [template_index $template 2]]
}

proc interpolate {values indices point} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $indices] - 2}]
  for {set index 0} {$index < $last && $point > [lindex $indices $index+1]} {incr index} {}
  lassign [lrange $indices $index $index+1] low high
  lassign [lrange $values $index $index+1] below above
  return [expr {$below + ($above - $below) * ($point - $low) / ($high - $low)}]
}

# Timing groups of a port against a clock, late groups only
# Early times stand in the groups with an sdf_cond, so those are left out.
proc port_timings {port clock type} {
  set start [string first "pin(\"$port\")" $::liberty]
  if {$start < 0} {
    error "no pin $port in the view"
  }
  set body [group_body $::liberty $start]
  set found {}
  set from 0
  while {[set at [string first "timing()" $body $from]] >= 0} {
    set timing [group_body $body $at]
    set from [expr {$at + [string length $timing]}]
    if {[string first "related_pin : \"$clock\";" $timing] >= 0 && [string first "timing_type : $type;" $timing] >= 0 \
      && [string first "sdf_cond" $timing] < 0} {
      lappend found $timing
    }
  }
  if {![llength $found]} {
    error "no $type arc of $port against $clock"
  }
  return $found
}

# Setup of an input at the least slews of data and clock
proc view_setup {port clock} {
  set worst -1e9
  foreach timing [port_timings $port $clock setup_rising] {
    foreach table {rise_constraint fall_constraint} {
      if {[string first "$table\(" $timing] >= 0} {
        set worst [expr {max($worst, [lindex [lindex [table_row $timing $table] 0] 0])}]
      }
    }
  }
  return $worst
}

# Clock to output at the least clock slew and the port's outside load
# The view's load index counts the port's own wire, which is the pin's capacitance there.
proc view_output {port clock outside} {
  set start [string first "pin(\"$port\")" $::liberty]
  regexp {capacitance : ([-0-9.]+);} [group_body $::liberty $start] match own
  set load [expr {$own + $outside}]
  set worst -1e9
  foreach timing [port_timings $port $clock rising_edge] {
    foreach table {cell_rise cell_fall} {
      if {[string first "$table\(" $timing] >= 0} {
        lassign [table_row $timing $table] row loads
        set worst [expr {max($worst, [interpolate $row $loads $load])}]
      }
    }
  }
  return $worst
}

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

# Clock arrival at the register of a pin, early or late
proc register_latency {pin side} {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[sta::is_clock $clock_pin]} {
      return [expr {[get_property $clock_pin arrival_${side}_rise] * 1e-12}]
    }
  }
  error "no clock pin at [get_full_name $pin]"
}

# Capture latency, which a path delay leaves out of its own figures
proc capture_latency {end} {
  if {![$end is_path_delay]} {
    return [$end target_clk_delay]
  }
  return [register_latency [$end pin] min]
}

# Compare the worst port of each group
set rows {}
set misses 0
foreach {direction pattern} $::env(HANDOFF_COMPARE_GROUPS) {
  set ports [get_ports -quiet $pattern -filter "direction == $direction"]
  if {![llength $ports]} {
    puts "handoff: FAIL port comparison, no $direction port matches $pattern"
    incr misses
    continue
  }
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1 -endpoint_path_count 1]
  }
  set ends [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]]
  if {![llength $ends]} {
    puts "handoff: FAIL port comparison, no timed path at $pattern"
    incr misses
    continue
  }
  set end [lindex $ends 0 1]
  set points [$end points]
  if {$direction eq "input"} {
    set port [get_full_name [[lindex $points 0] pin]]
    set clock [get_name [$end target_clk]]
    set register [get_full_name [$end pin]]
    set data [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
    set latency [capture_latency $end]
    set flat [picoseconds [expr {$data - $latency + [$end margin]}]]
    set view [view_setup $port $clock]
    set arc "setup"
  } else {
    set port [get_full_name [$end pin]]
    set clock [get_name [$end startpoint_clock]]
    set register [get_full_name [[lindex $points 0] pin]]
    set flat [picoseconds [$end data_arrival_time]]
    set latency [register_latency [[lindex $points 0] pin] max]
    set load [expr {[sta::port_ext_pin_cap [[$end pin] port] max] * 1e15}]
    set view [view_output $port $clock $load]
    set arc [format "clock to output, %.1f fF" $load]
  }
  lappend rows [list $port $direction $clock $register $arc $view $flat [picoseconds $latency]]
}

# Write the table
set lines {}
lappend lines "Top's Liberty view against flat timing of the routed top, slow corner"
lappend lines ""
lappend lines "View: [file tail $::env(HANDOFF_LIBERTY)] at the least data and clock slew."
lappend lines "Flat: $::env(CHECK_TOP) linked with the slice's netlist and wires, constraints [file tail [file dirname $::env(CHECK_SDC)]]/[file tail $::env(CHECK_SDC)] without outside drivers."
lappend lines "Each row is the worst port of its group. An input's figure is data delay less clock latency plus the"
lappend lines "register's setup, and an output's is its arrival after the clock edge, both in ps. Latency is the flat"
lappend lines "clock arrival at the register (early for a capture, late for a launch). Loads are outside the port."
lappend lines ""
set format "%-22s %-7s %-8s %-26s %8s %8s %9s %8s  %s"
lappend lines [format $format Port Kind Clock Arc View Flat "View-flat" Latency Register]
foreach row $rows {
  lassign $row port direction clock register arc view flat latency
  lappend lines [format "%-22s %-7s %-8s %-26s %8.1f %8.1f %9.1f %8.1f  %s" \
    $port $direction $clock $arc $view $flat [expr {$view - $flat}] $latency $register]
}
set stream [open $::env(HANDOFF_COMPARE) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "handoff: port comparison in $::env(HANDOFF_COMPARE), [llength $rows] ports, $misses failures"
exit [expr {$misses > 0}]
