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

# Find the D pins that a path from the other clock reaches
# Each clock launches from its registers and from the inputs whose budgets count from it (the
# port budgets below): the APB ports from apb_clk, and the host, network and scan inputs, the scan
# enable among them, from core_clk.
set launch_ports [dict create apb_clk {apb_p*} core_clk {host_* net_* test_si* test_se}]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set known [expr {$name in {core_clk apb_clk core_rst_n apb_rst_n test_mbist_mode}}]
  foreach patterns [dict values $launch_ports] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set known 1 }
    }
  }
  if {!$known} {
    error "shift.sdc: input $name launches from no clock that the constraints know"
  }
}
set flop_clocks [dict create]
foreach data $scan_flop_data {
  set names {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $data]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      foreach clock [get_property $pin clocks] {
        lappend names [get_property $clock name]
      }
    }
  }
  dict set flop_clocks $data $names
}
set reached [dict create]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set from [all_registers -clock $clock -output_pins]
  if {[dict exists $launch_ports $name]} {
    foreach pattern [dict get $launch_ports $name] {
      set from [concat $from [get_ports $pattern -filter "direction == input"]]
    }
  }
  foreach pin [get_fanout -from $from -endpoints_only -flat] {
    dict set reached [get_full_name $pin] $name 1
  }
}
set plain_data {}
set crossing_data [dict create]
foreach data $scan_flop_data {
  set own [dict get $flop_clocks $data]
  set others {}
  if {[dict exists $reached [get_full_name $data]]} {
    foreach name [dict keys [dict get $reached [get_full_name $data]]] {
      if {$name ni $own} { lappend others $name }
    }
  }
  if {[llength $others] == 0} {
    lappend plain_data $data
  } else {
    foreach name $own { dict lappend crossing_data $name $data }
  }
}

# Hold the scan flops' enables high, so every chain shifts
# The case analysis sits on the flops' SE pins and not on test_se, which also drives the SE pin of
# every clock gate and the slices' test_se pins. OpenSTA passes no clock through a gate whose SE
# is held at 1, which would leave most chain steps untimed, among them the step from the lockup
# latch into a gated core flop. The gates' SE stays free and is timed from test_se below.
if {[llength $scan_flop_enables] > 0} {
  set_case_analysis 1 $scan_flop_enables
}

# Hold the memory test off, as the tester does during shift
set_case_analysis 0 [get_ports test_mbist_mode]

source [file join $constraint_folder ports.sdc]
source [file join $constraint_folder resets.sdc]

# Scan enable, static through the shift, with the budget of the scan ports
set_input_delay {*}$core_outside -max $scan_budget [get_ports test_se]
set_input_delay {*}$core_outside -min 0 [get_ports test_se]

# Drop the paths into those D pins, and bound the crossings among them as in func
# A path within one clock that ends at such a D pin is dropped. A path from the other clock keeps
# the one-period bound of the functional crossing constraints, without a hold check. Most D pins
# are reached from their own clock alone, and one exception that names no clock drops every path
# into them: exceptions from a clock ride along every path of that clock in the timer, and with
# 10,000 pins in them reading the clock arrivals took over two hours a corner. Only the few pins
# that a crossing reaches get exceptions by clock. The exceptions come after the port budgets,
# which take the mean clock arrival, since that search is slow with them loaded. The synthesized
# netlist has no scan flops yet, and then gets no exception.
if {[llength $plain_data]} {
  set_false_path -to $plain_data
}
dict for {clock pins} $crossing_data {
  set_false_path -from [get_clocks $clock] -to $pins
  foreach other [all_clocks] {
    if {[get_property $other name] ne $clock} {
      set_max_delay 941 -ignore_clock_latency -from $other -to $pins
      set_false_path -hold -from $other -to $pins
    }
  }
}
