# Top constraints, scan shift mode

set constraint_folder [file dirname [info script]]

# Shift the core clock at the APB clock's 10 ns, in phase with it, so paths between them are timed
set core_period 10000
set scan_budget 4000

source [file join $constraint_folder clocks.sdc]

# Hold the scan enable high, so every chain shifts
set_case_analysis 1 [get_ports test_se]

# Hold the memory test off, as the tester does during shift
set_case_analysis 0 [get_ports test_mbist_mode]

source [file join $constraint_folder ports.sdc]
source [file join $constraint_folder resets.sdc]
