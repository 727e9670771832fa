# Slice constraints, memory BIST mode

set constraint_folder [file dirname [info script]]
set core_period 941

source [file join $constraint_folder clocks.sdc]

# Hold the scan enable low, since BIST runs at speed on functional capture
set_case_analysis 0 [get_ports test_se]

# Hold the memory test on, so the collar muxes drive the SRAMs from the BIST commands
set_case_analysis 1 [get_ports test_mbist_mode]

source [file join $constraint_folder ports.sdc]
