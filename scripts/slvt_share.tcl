# SLVT share of the cells of each level

set failures 0
set limit $::env(SLVT_LIMIT)

if {[catch {
  foreach netlist $::env(CHECK_NETLISTS) {
    if {![file isfile $netlist]} {
      error "no file $netlist"
    }
  }
  source $::env(FLOW_DIR)/common/corners.tcl
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $::env(CHECK_TOP)

  # Count standard cells by level, fillers and taps apart
  # Fillers (CORE_SPACER) and taps (CORE_WELLTAP) are left out, since they switch nothing and the
  # fill takes each row's threshold voltage. Macros are no standard cells.
  set counts {}
  set left_out {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match BLOCK* $type]} {
      dict incr left_out $type
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set level [expr {[regexp {^([^/]+)/} $name -> instance] ? $instance : ($::env(LEVEL) eq "a2a_top" ? "spine" : $::env(LEVEL))}]
    dict incr counts "$level cells"
    if {[string match *_SL [$master getName]]} {
      dict incr counts "$level slvt"
    } else {
      dict incr counts "$level slvt" 0
    }
  }
  puts "slvt: $::env(LEVEL), left out: [join [lmap {type count} $left_out {string cat "$count $type"}] {, }]"
  if {[dict size $counts] == 0} {
    error "no standard cells found"
  }

  # Hold each level to the limit
  set all 0
  set all_slvt 0
  foreach key [lsort [dict keys $counts "* cells"]] {
    set level [lindex $key 0]
    set cells [dict get $counts "$level cells"]
    set slvt [dict get $counts "$level slvt"]
    set share [expr {100.0 * $slvt / $cells}]
    incr all $cells
    incr all_slvt $slvt
    set detail [format "%d of %d cells SLVT, %.1f%%, limit %s%%" $slvt $cells $share $limit]
    if {$share <= $limit} {
      puts "slvt: PASS $level: $detail"
    } else {
      puts "slvt: FAIL $level: $detail"
      incr failures
    }
  }
  puts [format "slvt: all levels %d of %d cells SLVT, %.1f%%" $all_slvt $all [expr {100.0 * $all_slvt / $all}]]
} message]} {
  puts "slvt: FAIL $::env(LEVEL) could not be counted: $message"
  incr failures
}

puts "slvt: $::env(LEVEL), $failures failures"
exit [expr {$failures > 0}]
