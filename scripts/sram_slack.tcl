# SRAM path slack on flat timing

set check_prefix sram
if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]
  set limit $::env(SRAM_SLACK_LIMIT)

  # Read the worst setup slack through a list of pins, in ps, and count the pins with no timed path
  proc worst_slack {pins} {
    set worst 1e30
    set untimed 0
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr untimed
        continue
      }
      set worst [expr {min($worst, $slack)}]
    }
    return [list $worst $untimed]
  }

  # Check the paths into each SRAM and from its read data
  # The slack of a read data pin is that of the worst path through it, which ends at the first flop.
  set srams [get_cells -hierarchical -filter "ref_name == $::env(CHECK_SRAM)"]
  if {[llength $srams] == 0} {
    error "no $::env(CHECK_SRAM) instances"
  }
  set worst_in {}
  set worst_out {}
  foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
    set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects [get_cells $sram] -filter "direction == output"]
    lassign [worst_slack $inputs] input_slack input_untimed
    lassign [worst_slack $outputs] output_slack output_untimed
    set level [expr {[regexp {^([^/]+)/} $sram -> instance] ? $instance : ($::env(LEVEL) eq "a2a_top" ? "spine" : $::env(LEVEL))}]
    dict lappend worst_in $level $input_slack
    dict lappend worst_out $level $output_slack
    set untimed [expr {$input_untimed + $output_untimed}]
    set ok [expr {$input_slack >= $limit && $output_slack >= $limit && $input_slack < 1e6 && $output_slack < 1e6}]
    check $sram $ok [format "into the SRAM %.1f ps, from its read data %.1f ps, limit %s ps%s" $input_slack $output_slack $limit \
      [expr {$untimed ? ", $untimed of [expr {[llength $inputs] + [llength $outputs]}] pins with no timed path" : ""}]]
  }

  # Report the worst of each level
  foreach level [lsort [dict keys $worst_in]] {
    puts [format "sram: %s %s %s %s, %d SRAMs, worst into the SRAMs %.1f ps, from their read data %.1f ps" $::env(LEVEL) $mode \
      $corner $level [llength [dict get $worst_in $level]] [tcl::mathfunc::min {*}[dict get $worst_in $level]] \
      [tcl::mathfunc::min {*}[dict get $worst_out $level]]]
  }
  report_checks -path_delay max -to [get_pins -of_objects $srams -filter "direction == input && name != clk"] -digits 1
  report_checks -path_delay max -through [get_pins -of_objects $srams -filter "direction == output"] -digits 1
} message]} {
  puts "sram: FAIL $::env(LEVEL) could not be checked: $message"
  incr failures
}

puts "sram: $::env(LEVEL) $::env(CHECK_MODE) $::env(CORNERS), $failures failures"
exit [expr {$failures > 0}]
