# SRAM clock branches

# Drive an SRAM clock pin from a buffer of its own beside the pin
# The buffer copies the leaf buffer of the nearest free register and hangs on that buffer's
# input net, so the SRAM sees about the registers' arrival. Hung straight on a leaf net, the
# SRAM's pin load slowed the edges of the leaf's registers past the clock slew limit.
set ::macro_clock_count 0
proc hang_macro_clock {pin registers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 1e30
  foreach register $registers {
    lassign [[$register findITerm CLK] getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq ""} {
    error "cts: leaf net [$leaf_net getName] has no driving cell"
  }
  set input_pin [$leaf_driver findITerm A]
  if {$input_pin eq "NULL"} {
    set input_pin [$leaf_driver findITerm CLK]
  }
  set input_net [$input_pin getNet]
  set inst_name "clock_macro_[incr ::macro_clock_count]"
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $inst_name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${inst_name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  $pin connect $output_net
  puts [format "cts: %s clock from %s, beside %s %.1f um away" [[$pin getInst] getName] \
    [$input_net getName] [$nearest getName] [expr {double($best) / $dbu}]]
}
