# Slice constraints for the layout flow

set constraint_folder [file dirname [info script]]
set core_period 941

source [file join $constraint_folder clocks.sdc]

# Leave the scan enable and the memory test free
# The layout flow times every mode at once at the functional period, so the scan enable gets its
# buffer tree and slew repair, and the shift and BIST paths get hold repair. Sign-off holds each
# mode's pins by case analysis instead.

source [file join $constraint_folder ports.sdc]
