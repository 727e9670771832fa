# Slice constraints, scan shift mode

set constraint_folder [file dirname [info script]]
set core_period 10000

source [file join $constraint_folder clocks.sdc]

# Drop the functional D checks of the scan flops
# While the scan enable is high, each scan flop takes its scan input, so nothing captured at D
# matters in shift. The scan flop's Liberty still checks D without a condition, which would time
# every functional path (the APB crossing among them) as a shift path. The flops are found from
# the scan enable before their SE pins are held, since a constant blocks the trace. The chains,
# their lockup latches and every flop outside the enable's reach stay timed. The scan shift
# simulation (make scan-shift) flushes every chain with hashed patterns while the logic at the D
# pins follows the shifted state, and fails if any scan flop took its D input.
set scan_flop_data {}
set scan_flop_enables {}
foreach pin [get_fanout -from [get_ports test_se] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin lib_pin_name] eq "SE" && [string match SDF* [get_property $cell ref_name]]} {
    lappend scan_flop_enables $pin
    foreach data [get_pins -of_objects $cell] {
      if {[get_property $data lib_pin_name] eq "D"} {
        lappend scan_flop_data $data
      }
    }
  }
}
# The synthesized netlist has no scan flops yet, and then needs no exception
if {[llength $scan_flop_data] > 0} {
  set_false_path -to $scan_flop_data
}

# Hold the scan flops' enables high, so every chain shifts
# The case analysis sits on the flops' SE pins and not on test_se, which also drives the SE pin of
# every clock gate. OpenSTA passes no clock through a gate whose SE is held at 1, which would
# leave most chain steps untimed. The gates' SE stays free and is timed from test_se below.
if {[llength $scan_flop_enables] > 0} {
  set_case_analysis 1 $scan_flop_enables
}

# Hold the memory test off, as the tester does during shift
set_case_analysis 0 [get_ports test_mbist_mode]

source [file join $constraint_folder ports.sdc]

# Scan enable, static through the shift, with the budget of the scan ports
set_input_delay {*}$core_outside -max $input_budget [get_ports test_se]
set_input_delay {*}$core_outside -min 0 [get_ports test_se]
