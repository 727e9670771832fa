# Netlist of a layout database for equivalence

set database $::env(EQ_DATABASE)
set netlist $::env(EQ_NETLIST)

# Read the database
read_db $database
puts "eq-netlist: read $database"

# Leave out cells without signal pins, such as taps, fillers and decaps
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

# Write the netlist
write_verilog -remove_cells $physical_only $netlist
puts "eq-netlist: wrote $netlist without [llength $physical_only] physical-only masters"
