# Slice constraints, functional mode

set constraint_folder [file dirname [info script]]
set core_period 941

source [file join $constraint_folder clocks.sdc]

# Hold the scan enable low for functional capture
set_case_analysis 0 [get_ports test_se]

# Hold the memory test off, so the collar muxes pass the functional SRAM inputs
set_case_analysis 0 [get_ports test_mbist_mode]

source [file join $constraint_folder ports.sdc]
