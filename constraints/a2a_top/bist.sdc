# Top constraints, memory BIST mode

set constraint_folder [file dirname [info script]]
set core_period 941
set scan_budget 94

source [file join $constraint_folder clocks.sdc]

# Hold the scan enable low, since BIST runs at speed on functional capture
set_case_analysis 0 [get_ports test_se]

# Hold the memory test on, so the collar muxes drive the SRAMs from the BIST controller
set_case_analysis 1 [get_ports test_mbist_mode]

source [file join $constraint_folder ports.sdc]
source [file join $constraint_folder resets.sdc]
source [file join $constraint_folder crossings.sdc]
