# Flat timing of one mode and corner

set check_prefix flat
if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]

  # Report setup and hold slack of the whole design
  # The specification holds setup at SS, and hold at SS and FF. Setup at FF is reported only.
  foreach {type side} {setup max hold min} {
    set scene [lindex [sta::scenes] 0]
    set wns [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    set figure [format "wns %.1f ps, tns %.1f ps" $wns $tns]
    if {abs($wns) > 1e6} {
      check "$type $mode $corner" 0 "no path timed"
    } elseif {$type eq "setup" && $corner ne "slow"} {
      puts "flat: REPORTED $type $mode $corner: $figure, not judged at this corner"
    } else {
      check "$type $mode $corner" [expr {$wns >= 0}] "$figure, limit wns 0 ps"
    }
    report_checks -path_delay $side -format end -group_path_count 10 -endpoint_path_count 1
    report_checks -path_delay $side -digits 1 -fields {slew cap fanout}
  }

  # Report the worst setup slack at the clock gates' enables, the skid registers' gates apart
  foreach {label pattern} {"clock gate enables" *u_icg/ENA "skid gate enables" *g_gate*u_icg/ENA} {
    set worst ""
    set count 0
    foreach pin [get_pins -quiet -hierarchical $pattern] {
      # The property is in the SDC's unit, ps
      set slack [get_property $pin slack_max]
      incr count
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    if {$count == 0} {
      check "$label $mode $corner" 0 "no pin matches $pattern"
    } else {
      puts [format "flat: REPORTED %s setup %s %s: worst %.1f ps at %s, over %d pins" $label $mode $corner \
        [lindex $worst 0] [lindex $worst 1] $count]
    }
  }
} message]} {
  puts "flat: FAIL $::env(LEVEL) could not be timed: $message"
  incr failures
}

puts "flat: $::env(LEVEL) $::env(CHECK_MODE) $::env(CORNERS), $failures failures"
exit [expr {$failures > 0}]
