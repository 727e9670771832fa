# Slice delays for the timed bench

set corner $::env(TIMED_CORNER)
set out $::env(TIMED_OUT)
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Load the corner's cells of every threshold voltage and the staging SRAM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $lib_folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] { read_liberty $lib }
  }
}
read_liberty $lib_folder/fakeram_256x64.lib

# Read the routed slice and its parasitics
read_verilog $::env(TIMED_NETLIST)
link_design a2a_slice
read_spef $::env(TIMED_SPEF)
set ::clock_tree_built 1
source constraints/a2a_slice/func.sdc

# Invert the clock pin of one gate for a mutant run. The inverter has no parasitics of its own.
if {[info exists ::env(TIMED_GATE)] && $::env(TIMED_GATE) ne ""} {
  set gate [get_cells $::env(TIMED_GATE)]
  if {[llength $gate] != 1} { error "timed: clock gate $::env(TIMED_GATE) not found" }
  set gate_name [get_full_name $gate]
  set clock_net [get_nets -of_objects [get_pins $gate_name/CLK]]
  make_instance timed_clock_inverter [get_lib_cells */INVx1_ASAP7_75t_R]
  make_net timed_clock_inverted
  disconnect_pin $clock_net $gate_name/CLK
  connect_pin $clock_net timed_clock_inverter/A
  connect_pin timed_clock_inverted timed_clock_inverter/Y
  connect_pin timed_clock_inverted $gate_name/CLK
  puts "timed: $gate_name clocked through timed_clock_inverter from [get_full_name $clock_net]"
}

# Take the input arrival from the register that the port budgets refer to
set reference [lindex $core_outside end]
set arrival [expr {[get_property $reference arrival_max_rise] * [sta::unit_scale time] * 1e9}]
puts "timed: inputs arrive [format %.4f $arrival] ns after the clock, with the reference register [get_full_name $reference]"
set file [open $out/input_arrival.txt w]
puts $file [format %.4fns $arrival]
close $file

write_verilog $out/slice.v
write_sdf -digits 4 $out/slice.sdf
puts "timed: wrote $out/slice.v and $out/slice.sdf"
