# Slice constraints, scan shift mode

set constraint_folder [file dirname [info script]]
set core_period 10000

source [file join $constraint_folder clocks.sdc]

# Hold the scan enable high, so every chain shifts
set_case_analysis 1 [get_ports test_se]

# Hold the memory test off, as the tester does during shift
set_case_analysis 0 [get_ports test_mbist_mode]

source [file join $constraint_folder ports.sdc]
