# Liberty view against flat timing

set check_prefix handoff
if {[catch {
  source $::env(HANDOFF_FLAT_DESIGN)
} message]} {
  puts "handoff: FAIL port comparison, the flat level could not be read: $message"
  exit 1
}
if {$failures > 0} {
  puts "handoff: FAIL port comparison, the flat level did not read cleanly"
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

# First row of a table, with its template's last index
proc table_row {timing table} {
  set start [string first "$table\(" $timing]
  regexp "$table\\((\[^)\]+)\\)" [string range $timing $start end] match template
  regexp {values\(\s*"([^"]+)"} [group_body $timing $start] match row
  set row [numbers $row]
  set body [group_body $::liberty [string first "lu_table_template($template)" $::liberty]]
  set axis [expr {[string first "index_2" $body] >= 0 ? 2 : 1}]
  return [list $row [template_index $template $axis]]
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

# Index the pins of the view once
set pin_bodies {}
set from 0
while {[regexp -start $from -indices {pin\("([^"]+)"\)\s*\{} $liberty match name]} {
  set pin_name [string range $liberty {*}$name]
  set body [group_body $liberty [lindex $match 0]]
  dict set pin_bodies $pin_name $body
  set from [expr {[lindex $match 1] + [string length $body]}]
}

# Timing groups of a port against a clock, early or late
proc port_timings {port clock type side} {
  if {![dict exists $::pin_bodies $port]} {
    error "no pin $port in the view"
  }
  set body [dict get $::pin_bodies $port]
  set found {}
  set from 0
  while {[set at [string first "timing()" $body $from]] >= 0} {
    set timing [group_body $body $at]
    set from [expr {$at + [string length $timing]}]
    set early [expr {[string first "sdf_cond" $timing] >= 0}]
    if {[string first "related_pin : \"$clock\";" $timing] >= 0 && [string first "timing_type : $type;" $timing] >= 0 \
      && ($side eq "any" || ($side eq "early") == $early)} {
      lappend found $timing
    }
  }
  return $found
}

# Check of an input at the least slews of data and clock, worst of rise and fall
proc view_check {port clock type} {
  set worst {}
  foreach timing [port_timings $port $clock $type any] {
    foreach table {rise_constraint fall_constraint} {
      if {[string first "$table\(" $timing] >= 0} {
        set value [lindex [lindex [table_row $timing $table] 0] 0]
        set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
      }
    }
  }
  return $worst
}

# Clock to output at the least clock slew and the port's load, latest or earliest
proc view_output {port clock outside side} {
  regexp {capacitance : ([-0-9.]+);} [dict get $::pin_bodies $port] match own
  set load [expr {$own + $outside}]
  set result {}
  foreach timing [port_timings $port $clock rising_edge $side] {
    foreach table {cell_rise cell_fall} {
      if {[string first "$table\(" $timing] >= 0} {
        lassign [table_row $timing $table] row loads
        set value [interpolate $row $loads $load]
        if {$result eq ""} {
          set result $value
        } elseif {$side eq "late"} {
          set result [expr {max($result, $value)}]
        } else {
          set result [expr {min($result, $value)}]
        }
      }
    }
  }
  return $result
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
proc capture_latency {end side} {
  if {![$end is_path_delay]} {
    return [$end target_clk_delay]
  }
  return [register_latency [$end pin] $side]
}

# Flat margins of an input per capture clock, as a view counts them
proc flat_checks {port delay} {
  set margins {}
  set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 64 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end target_clk] eq "NULL" || [$end is_unconstrained]} {
      continue
    }
    set clock [get_name [$end target_clk]]
    set points [$end points]
    set data [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
    if {$delay eq "max"} {
      set margin [expr {$data - [capture_latency $end min] + [$end margin]}]
    } else {
      set margin [expr {[capture_latency $end max] - $data + [$end margin]}]
    }
    set margin [picoseconds $margin]
    if {![dict exists $margins $clock] || $margin > [dict get $margins $clock]} {
      dict set margins $clock $margin
    }
  }
  return $margins
}

# Flat arrival at an output per launch clock
proc flat_outputs {port delay} {
  set arrivals {}
  set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 64 -endpoint_path_count 8]
  foreach end $ends {
    if {[$end startpoint_clock] eq "NULL"} {
      continue
    }
    set clock [get_name [$end startpoint_clock]]
    set arrival [picoseconds [$end data_arrival_time]]
    if {![dict exists $arrivals $clock]} {
      dict set arrivals $clock $arrival
    } elseif {$delay eq "max"} {
      dict set arrivals $clock [expr {max([dict get $arrivals $clock], $arrival)}]
    } else {
      dict set arrivals $clock [expr {min([dict get $arrivals $clock], $arrival)}]
    }
  }
  return $arrivals
}

# Compare every timed port, grouped by the name ahead of its first underscore
# Pessimism is the view's figure beyond flat timing on the safe side, in ps: a view that is later
# for setup, hold and the latest output time, or earlier for the earliest output time.
set optimism_limit $::env(HANDOFF_OPTIMISM_LIMIT)
set pessimism_limit $::env(HANDOFF_PESSIMISM_LIMIT)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set name [get_full_name $port]
  set direction [get_property $port direction]
  dict lappend groups [list [lindex [split $name _] 0] $direction] $name
}
set rows {}
set misses 0
set untimed {}
foreach key [lsort [dict keys $groups]] {
  lassign $key prefix direction
  set ports [lsort [dict get $groups $key]]
  set arcs [expr {$direction eq "input" ? {setup hold} : {late early}}]
  foreach arc $arcs {
    set count 0
    set worst {}
    set best {}
    set unmatched {}
    foreach port $ports {
      if {$direction eq "input"} {
        set type [expr {$arc eq "setup" ? "setup_rising" : "hold_rising"}]
        set flat [flat_checks [get_ports $port] [expr {$arc eq "setup" ? "max" : "min"}]]
      } else {
        set flat [flat_outputs [get_ports $port] [expr {$arc eq "late" ? "max" : "min"}]]
        set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
      }
      if {![dict size $flat]} {
        lappend untimed "$port $arc"
        continue
      }
      dict for {clock value} $flat {
        if {$direction eq "input"} {
          set view [view_check $port $clock $type]
          set pessimism [expr {$view eq "" ? "" : $view - $value}]
        } else {
          set view [view_output $port $clock $load $arc]
          set pessimism [expr {$view eq "" ? "" : ($arc eq "late" ? $view - $value : $value - $view)}]
        }
        if {$view eq ""} {
          lappend unmatched "$port/$clock"
          continue
        }
        incr count
        set entry [list $pessimism $port $clock $view $value]
        if {$worst eq "" || $pessimism < [lindex $worst 0]} {
          set worst $entry
        }
        if {$best eq "" || $pessimism > [lindex $best 0]} {
          set best $entry
        }
      }
    }
    set group "${prefix}_* $direction"
    if {[llength $unmatched]} {
      puts "handoff: FAIL $group $arc: [llength $unmatched] timed arcs without a view arc, such as [lrange $unmatched 0 2]"
      incr misses
    }
    if {!$count} {
      continue
    }
    set ok [expr {[lindex $worst 0] >= -$optimism_limit && [lindex $best 0] <= $pessimism_limit}]
    if {!$ok} {
      incr misses
    }
    lappend rows [list $group $arc $count [lindex $worst 0] [lindex $best 0] [lindex $worst 1] [lindex $worst 3] [lindex $worst 4] $ok]
    puts [format "handoff: %s %s %s, %d arcs, pessimism %.3f to %.3f ps, least at %s" [expr {$ok ? "PASS" : "FAIL"}] \
      $group $arc $count [lindex $worst 0] [lindex $best 0] [lindex $worst 1]]
  }
}
if {![llength $rows]} {
  puts "handoff: FAIL no port of $::env(CHECK_TOP) was compared"
  incr misses
}

# Write the table
set arc_names {setup "setup" hold "hold" late "latest output" early "earliest output"}
set lines {}
lappend lines "[file tail $::env(HANDOFF_LIBERTY)] against flat timing of the routed $::env(CHECK_TOP), corner $corner"
lappend lines ""
lappend lines "Pessimism is the view's figure beyond flat timing on the safe side, in ps, at the least data and"
lappend lines "clock slew and the port's outside load. Limits: [format %.2f $optimism_limit] ps optimistic, [format %.2f $pessimism_limit] ps pessimistic."
lappend lines ""
set format "%-16s %-16s %5s %10s %10s %10s %10s  %-5s %s"
lappend lines [format $format Group Arc Arcs Least Most View Flat Check "Port at least"]
foreach row $rows {
  lassign $row group arc count least most port view flat ok
  lappend lines [format "%-16s %-16s %5d %10.3f %10.3f %10.2f %10.2f  %-5s %s" $group [dict get $arc_names $arc] $count \
    $least $most $view $flat [expr {$ok ? "pass" : "FAIL"}] $port]
}
lappend lines ""
lappend lines "[llength $rows] groups and arcs compared, $misses failures, [llength $untimed] port arcs without a timed path[expr {[llength $untimed] ? ":" : ""}]"
foreach entry $untimed {
  lappend lines "  $entry"
}
set stream [open $::env(HANDOFF_COMPARE) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "handoff: port comparison of $::env(CHECK_TOP) at $corner in $::env(HANDOFF_COMPARE), $misses failures"
exit [expr {$misses > 0}]
