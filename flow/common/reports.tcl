# Stage reports at every corner

# Report setup and hold slack of each corner, in ps
proc report_corner_slack {stage} {
  foreach scene [sta::scenes] {
    set line "$stage: [$scene name]"
    foreach {check side} {setup max hold min} {
      set wns [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      append line [format ", %s wns %.1f tns %.1f" $check $wns $tns]
    }
    puts $line
  }
}

# Read the early and late arrival of a clock pin, in ps after the edge
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Report insertion delay and skew of the register tree, and the SRAM clock pins
# The register latencies are those that the port budgets count from: midway between
# early and late arrival, without the macros. Returns the mean of each corner.
proc report_insertion {stage sram_master} {
  set sinks [::clock_arrival::sinks core_clk]
  set means {}
  set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "name == clk"]
  set sram_names [lmap pin $sram_pins {get_full_name $pin}]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set latencies {}
    dict for {pin latency} [dict get $sinks $corner] {
      if {[get_full_name $pin] ni $sram_names} {
        lappend latencies $latency
      }
    }
    set minimum [tcl::mathfunc::min {*}$latencies]
    set maximum [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set means $corner $mean
    set sram_arrivals {}
    foreach pin $sram_pins {
      lassign [clock_pin_arrival $pin $corner] early late
      lappend sram_arrivals [expr {($early + $late) / 2}]
    }
    with_output_to_variable text {report_clock_skew -scenes $corner -digits 1}
    regexp {([-0-9.]+) setup skew} $text -> skew
    puts [format "%s: %s insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps over %d registers" \
      $stage $corner $minimum $mean $maximum [expr {$maximum - $minimum}] [llength $latencies]]
    puts "$stage: $corner skew $skew ps by the timer, clock gates included"
    puts [format "%s: %s SRAM clock pins %.1f to %.1f ps" $stage $corner \
      [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
  }
  return $means
}
