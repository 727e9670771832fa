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

# Hold the scan enable high, so every chain shifts
set_case_analysis 1 [get_ports test_se]

# Hold the memory test off, as the tester does during shift
set_case_analysis 0 [get_ports test_mbist_mode]

source [file join $constraint_folder ports.sdc]
source [file join $constraint_folder resets.sdc]

# Drop every path into those D pins
# A path from the other clock that ends at such a D pin is dropped too: in shift the D pin's value
# is never taken, so no time at it matters, and the crossing constraints bound those paths in func.
# The exception names no clock, so the timer keeps it at the endpoints alone; given as one from
# each clock, it rode along every clock path with its 10,000 pins, and reading the clock arrivals
# took over two hours a corner. The exception comes after the port budgets, which take the mean
# clock arrival, since that search is slow with it loaded. The synthesized netlist has no scan
# flops yet, and then gets no exception.
if {[llength $scan_flop_data]} {
  set_false_path -to $scan_flop_data
}
