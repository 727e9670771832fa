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

  # Report the APB clock of the top
  # The specification sets no insertion or skew limit for apb_clk, so its figures are reported and
  # not judged. The slice has no APB clock.
  if {$::env(LEVEL) ne "a2a_top"} {
    puts "clock: $::env(LEVEL) has no apb_clk"
  } else {
    # Gather the APB clock's flops
    # The lockup latch at the head of spine chain 0 is no flop, and the mean that the port budgets
    # count from leaves it out as well.
    set apb_pins [all_registers -rise_clock apb_clk -edge_triggered -clock_pins]
    set apb_latches [all_registers -clock apb_clk -level_sensitive -clock_pins]
    puts "clock: [llength $apb_pins] flops on apb_clk, [llength $apb_latches] latch clock pins left out"
    if {[llength $apb_pins] == 0} {
      error "no flops found on apb_clk"
    }

    # Read each flop's arrival, midway between early and late as for core_clk
    set apb_middle {}
    set apb_late {}
    set missing {}
    foreach pin $apb_pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\(apb_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early latest]} {
        lappend missing [get_full_name $pin]
        continue
      }
      dict lappend apb_middle [level_of $pin] [expr {($early + $latest) / 2}]
      lappend apb_late $latest
    }
    if {[llength $missing] > 0} {
      error "[llength $missing] apb_clk pins without an arrival, such as [lrange $missing 0 2]"
    }

    # Report each level, the insertion delay and the skew
    set apb_all {}
    foreach group [lsort [dict keys $apb_middle]] {
      set values [dict get $apb_middle $group]
      puts [format "clock: %s apb_clk %s, %d pins, arrival min %.1f mean %.1f max %.1f ps" $corner $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
      lappend apb_all {*}$values
    }
    set apb_mean [expr {[tcl::mathop::+ {*}$apb_all] / [llength $apb_all]}]
    puts [format "clock: REPORTED apb_clk insertion %s: %.1f ps from apb_clk to the latest flop, mean %.1f ps, late arrival up to %.1f ps, no limit in the specification" \
      $corner [tcl::mathfunc::max {*}$apb_all] $apb_mean [tcl::mathfunc::max {*}$apb_late]]
    puts [format "clock: REPORTED apb_clk skew %s: %.1f ps spread of the arrival over %d flops, no limit in the specification" \
      $corner [expr {[tcl::mathfunc::max {*}$apb_all] - [tcl::mathfunc::min {*}$apb_all]}] [llength $apb_all]]

    # Report what the APB port budgets leave inside the block
    # A budget counts from the clock of the flop nearest the mean arrival, so the outside's share
    # ends that long after the mean and the block keeps the rest of the period. What the block
    # leaves is the slack of the worst port path, as timed with derates and uncertainty. An input's
    # own path is read from the port to the flop's D pin, and an output's from the edge at the
    # apb_clk pin.
    set apb_period [get_property [get_clocks apb_clk] period]
    foreach direction {input output} {
      set ports [get_ports -quiet apb_p* -filter "direction == $direction"]
      if {[llength $ports] == 0} {
        error "no APB $direction port"
      }
      set from [expr {$direction eq "input" ? "-from" : "-to"}]
      set figures {}
      foreach side {max min} {
        set path [find_timing_paths $from $ports -path_delay $side]
        if {[llength $path] != 1} {
          error "no $side path timed at the APB ${direction}s"
        }
        with_output_to_variable text {report_checks $from $ports -path_delay $side -digits 3}
        if {![regexp "(\[-0-9.\]+) +\[-0-9.\]+ +\[v^\]? *$direction external delay" $text -> budget]} {
          error "no $direction external delay in the $side path of the APB ${direction}s"
        }
        set points [get_property $path points]
        set first [lindex $points 0]
        set last [lindex $points end]
        if {$direction eq "input"} {
          set port [get_full_name [get_property $first pin]]
          set own [expr {[get_property $last arrival] - [get_property $first arrival]}]
        } else {
          set port [get_full_name [get_property $last pin]]
          set own [get_property $last arrival]
        }
        dict set figures $side [list [expr {abs($budget)}] $port $own [get_property $path slack]]
      }
      lassign [dict get $figures max] budget port own slack
      lassign [dict get $figures min] hold_budget hold_port
      set hold_slack [lindex [dict get $figures min] 3]
      if {$direction eq "input"} {
        set path_text [format "worst %s, %.1f ps from the port to its flop" $port $own]
      } else {
        set path_text [format "worst %s, valid %.1f ps after the edge at the apb_clk pin" $port $own]
      }
      puts [format "clock: REPORTED apb_clk %ss %s: budget %.0f ps of %.0f ps from the mean arrival, %s, %.1f ps left; hold budget %.0f ps, %.1f ps left at %s" \
        $direction $corner $budget $apb_period $path_text $slack $hold_budget $hold_slack $hold_port]
    }
  }
} message]} {
  puts "clock: FAIL $::env(LEVEL) could not be checked: $message"
  incr failures
}

puts "clock: $::env(LEVEL) $::env(CORNERS), $failures failures"
exit [expr {$failures > 0}]
