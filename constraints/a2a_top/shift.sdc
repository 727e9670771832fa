# Top constraints, scan shift mode

set constraint_folder [file dirname [info script]]

# Shift the core clock at the APB clock's 10 ns, in phase with it, so paths between them are timed
set core_period 10000
set scan_budget 4000

source [file join $constraint_folder clocks.sdc]

# Drop the functional D checks of the scan flops
# While the scan enable is high, each scan flop takes its scan input, so nothing captured at D
# matters in shift. The scan flop's Liberty still checks D without a condition, which would time
# every functional path (the APB crossing among them) as a shift path. The flops are found from
# the scan enable before it is held, since a constant blocks the trace. The chains, their lockup
# latches and every flop outside the enable's reach stay timed. The scan shift simulation
# (make scan-shift) flushes every chain with hashed patterns while the logic at the D pins follows
# the shifted state, and fails if any scan flop took its D input.
set scan_flop_data {}
foreach pin [get_fanout -from [get_ports test_se] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin lib_pin_name] eq "SE" && [string match SDF* [get_property $cell ref_name]]} {
    foreach data [get_pins -of_objects $cell] {
      if {[get_property $data lib_pin_name] eq "D"} {
        lappend scan_flop_data $data
      }
    }
  }
}

# Sort the D pins by the clock of their flop
set data_by_clock [dict create]
foreach data $scan_flop_data {
  foreach pin [get_pins -of_objects [get_cells -of_objects $data]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      foreach clock [get_property $pin clocks] {
        dict lappend data_by_clock [get_property $clock name] $data
      }
    }
  }
}

# Hold the scan enable high, so every chain shifts
set_case_analysis 1 [get_ports test_se]

# Hold the memory test off, as the tester does during shift
set_case_analysis 0 [get_ports test_mbist_mode]

source [file join $constraint_folder ports.sdc]
source [file join $constraint_folder resets.sdc]

# Drop the paths within each clock, and bound those from the other clock as in func
# These exceptions come after the port budgets: the budgets take the mean clock arrival, which
# the exceptions do not change, but with 31,000 exception pins loaded that search took minutes
# instead of seconds.
# A path between the clocks that ends at such a D pin is still a crossing, which keeps its
# one-period bound and drops its hold check, as the crossing constraints do in func. The
# synthesized netlist has no scan flops yet, and then gets no exception.
foreach clock [dict keys $data_by_clock] {
  set pins [dict get $data_by_clock $clock]
  set_false_path -from [get_clocks $clock] -to $pins
  foreach other [all_clocks] {
    if {[get_property $other name] ne $clock} {
      set_max_delay 941 -ignore_clock_latency -from $other -to $pins
      set_false_path -hold -from $other -to $pins
    }
  }
}
