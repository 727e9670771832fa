# Clock insertion delay and skew on flat timing

set check_prefix clock
if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]
  source $::env(FLOW_DIR)/common/reports.tcl
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
  set skew_limit $::env(CLOCK_SKEW_LIMIT)

  # Name the level that holds a pin
  proc level_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^/]+)/.*/} $name -> instance]} {
      return $instance
    }
    return [expr {$::env(LEVEL) eq "a2a_top" ? "spine" : $::env(LEVEL)}]
  }

  # Gather the core clock's flops and SRAM clock pins
  # Clock gates are no sinks of the tree, and the APB clock has its own tree.
  set sram_cells [get_cells -hierarchical -filter "ref_name == $::env(CHECK_SRAM)"]
  set sram_pins [get_pins -of_objects $sram_cells -filter "name == clk"]
  set sram_names [lmap pin $sram_pins {get_full_name $pin}]
  set flop_pins {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $pin] in $sram_names || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend flop_pins $pin
  }
  puts "clock: [llength $flop_pins] flops and [llength $sram_pins] SRAM clock pins on core_clk"
  if {[llength $flop_pins] == 0 || [llength $sram_pins] == 0} {
    error "no flops or no SRAM clock pins found on core_clk"
  }

  # Read each pin's early and late arrival
  # The arrival is taken midway between early and late, as the port budgets count it. With the
  # constraints' derates of 5% either way this is the delay without derates.
  set middle {}
  set late {}
  set missing {}
  foreach pin [concat $flop_pins $sram_pins] {
    set arrival [clock_pin_arrival $pin $corner]
    if {[llength $arrival] != 2} {
      lappend missing [get_full_name $pin]
      continue
    }
    lassign $arrival early latest
    set group [expr {[get_full_name $pin] in $sram_names ? "SRAM [level_of $pin]" : [level_of $pin]}]
    dict lappend middle $group [expr {($early + $latest) / 2}]
    dict lappend late $group $latest
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] clock pins without an arrival, such as [lrange $missing 0 2]"
  }

  # Report each level and the SRAMs
  set flop_middle {}
  set all_middle {}
  foreach group [lsort [dict keys $middle]] {
    set values [dict get $middle $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock: %s %s, %d pins, arrival min %.1f mean %.1f max %.1f ps, late arrival up to %.1f ps" $corner $group \
      [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
      [tcl::mathfunc::max {*}[dict get $late $group]]]
    if {![string match SRAM* $group]} {
      lappend flop_middle {*}$values
    }
    lappend all_middle {*}$values
  }

  # Hold the insertion delay and the skew over the flops of every level to their limits
  set insertion [tcl::mathfunc::max {*}$all_middle]
  check "insertion $corner" [expr {$insertion <= $insertion_limit}] \
    [format "%.1f ps from core_clk to the latest flop or SRAM clock pin, limit %s ps" $insertion $insertion_limit]
  set skew [expr {[tcl::mathfunc::max {*}$flop_middle] - [tcl::mathfunc::min {*}$flop_middle]}]
  check "skew $corner" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps spread of the arrival over %d flops, limit %s ps" $skew [llength $flop_middle] $skew_limit]

  # Hold the arrival at each slice's clock pin to its limit
  # The pin is read at the cells that the slice's clock port drives, at the same wire node.
  foreach instance $::env(CHECK_SLICE_INSTANCES) {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/core_clk] -filter "direction == input"]
    set arrivals {}
    foreach pin $loads {
      set arrival [clock_pin_arrival $pin $corner]
      if {[llength $arrival] == 2} {
        lappend arrivals [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
      }
    }
    if {[llength $arrivals] == 0 || [llength $arrivals] != [llength $loads]} {
      check "slice pin $instance $corner" 0 "no arrival found behind $instance/core_clk"
      continue
    }
    set slice_arrival [tcl::mathfunc::max {*}$arrivals]
    check "slice pin $instance $corner" [expr {$slice_arrival <= $::env(CLOCK_SLICE_PIN_LIMIT)}] \
      [format "%.1f ps at %s/core_clk, read at its %d load pins, limit %s ps" $slice_arrival $instance [llength $arrivals] $::env(CLOCK_SLICE_PIN_LIMIT)]
  }
} message]} {
  puts "clock: FAIL $::env(LEVEL) could not be checked: $message"
  incr failures
}

puts "clock: $::env(LEVEL) $::env(CORNERS), $failures failures"
exit [expr {$failures > 0}]
