# Floorplan check input with a macro turned

set source $::env(CHECK_SOURCE)
set database $::env(CHECK_DATABASE)
read_db $source
set block [ord::get_db_block]

# Turn the first SRAM of the bank a half turn about its own centre
# The macro is moved back onto its old outline, so only the orientation check should fail.
set macro ""
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  puts "check: no macro to turn in $source"
  exit 1
}
set x_min [[$macro getBBox] xMin]
set y_min [[$macro getBBox] yMin]
set status [$macro getPlacementStatus]
set before [$macro getOrient]
set turned [dict get {R0 R180 R180 R0 MX MY MY MX} $before]
$macro setPlacementStatus PLACED
$macro setOrient $turned
lassign [$macro getLocation] x y
set moved [$macro getBBox]
$macro setLocation [expr {$x + $x_min - [$moved xMin]}] [expr {$y + $y_min - [$moved yMin]}]
$macro setPlacementStatus $status
puts "check: turned [$macro getName] from $before to $turned in $database"
write_db $database
