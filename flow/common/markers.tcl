# Cell moves for sign-off deck markers

# Move each listed cell by a number of sites and route its nets again
# A move answers a marker where the router laid an M1 stub over a cell's M1 pin beside its V0
# (V0.M1.AUX.3). The route to the moved pins then reaches them from another access point. The
# fillers must be out, and the caller routes, checks and fills afterwards.
proc move_marker_cells {moves stage} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  global_route -start_incremental
  foreach {name sites} $moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$stage: no cell $name to move"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $sites * $site_width}] $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "$stage: moved $name by $sites sites"
  }
  detailed_placement
  global_route -end_incremental
}
