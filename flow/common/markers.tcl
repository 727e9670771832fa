# Cell moves for sign-off deck markers

# Move each listed cell by a number of sites, or mirror it in place, and route its nets again
# A move answers a marker where the router laid an M1 stub over a cell's M1 pin beside its V0
# (V0.M1.AUX.3). The route to the moved pins then reaches them from another access point. In a
# full row the legalizer puts a moved cell back, so such a cell is mirrored about its vertical
# axis instead (flip). The fillers must be out, and the caller routes, checks and fills afterwards.
proc move_marker_cells {moves stage} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set mirrored [dict create R0 MY MY R0 MX R180 R180 MX]
  global_route -start_incremental
  foreach {name sites} $moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$stage: no cell $name to move"
    }
    if {$sites eq "flip"} {
      set box [$inst getBBox]
      $inst setOrient [dict get $mirrored [$inst getOrient]]
      $inst setLocation [$box xMin] [$box yMin]
    } else {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $sites * $site_width}] $y
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "$stage: moved $name, [expr {$sites eq "flip" ? "mirrored in place" : "by $sites sites"}], now [$inst getOrient] at [$inst getLocation]"
  }
  detailed_placement
  global_route -end_incremental
}
