# Hand-off constraints of one mode

# Read the level as the flat check does
# The budgets' reference pins are chosen at the one corner loaded, on the extracted clock tree.
set check_prefix handoff
source $::env(HANDOFF_FLAT_DESIGN)
if {$failures > 0} {
  error "handoff: $::env(LEVEL) $::env(CHECK_MODE) did not read cleanly"
}

# Write the constraints as one flat file
write_sdc -map_hpins -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: $::env(LEVEL) $::env(CHECK_MODE) constraints $::env(HANDOFF_SDC)"
