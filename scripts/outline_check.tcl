# Outline and utilization of a routed level

set level $::env(LEVEL)
set database $::env(CHECK_DATABASE)
set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "outline: PASS $name: $detail"
  } else {
    puts "outline: FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read a stated outline from the specification, with half a unit of its last digit as tolerance
proc stated_outline {text label} {
  if {![regexp "$label (\[0-9.\]+) x (\[0-9.\]+) um" $text -> width height]} {
    error "no outline of the form '$label W x H um' in $::env(CHECK_SPECIFICATION)"
  }
  set digits [expr {max([string length [lindex [split $width .] 1]], [string length [lindex [split $height .] 1]])}]
  return [list $width $height [expr {0.5 * 10.0 ** -$digits}]]
}

if {[catch {
  foreach path [list $database $::env(CHECK_SPECIFICATION)] {
    if {![file isfile $path]} {
      error "no file $path"
    }
  }
  set file [open $::env(CHECK_SPECIFICATION)]
  set specification [read $file]
  close $file

  read_db $database
  puts "outline: $level, $database"
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]

  # Sum the cell areas, fillers apart
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -glob -- [$master getType] {
      BLOCK* {
        set macro_area [expr {$macro_area + $area}]
      }
      CORE_SPACER {
        incr fillers
      }
      CORE_WELLTAP {
        set tap_area [expr {$tap_area + $area}]
      }
      default {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts [format "outline: core %.3f x %.3f um, %.1f um2 of standard cells, %.1f um2 of taps, %.1f um2 of macros, %d fillers left out" \
    [microns [$core dx]] [microns [$core dy]] $cell_area $tap_area $macro_area $fillers]

  # Report the router's own figure
  with_output_to_variable area_report {report_design_area}
  if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_report -> design_area design_utilization]} {
    error "unparsed area report: [string trim $area_report]"
  }
  set standard [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
  set total [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  puts [format "outline: standard-cell utilization %.1f%% of the core less macros, %.1f%% with macros over the core, report_design_area %s um2 %s%%" \
    $standard $total $design_area $design_utilization]

  if {$level eq "a2a_slice"} {
    # Size the outline from the frozen netlist as the specification derives it
    # Each flop counts at its scan twin's size, the core holds the standard cells and SRAMs at the
    # target utilization as a 2:3 rectangle, and the margins and snapping give the die.
    set db [ord::get_db]
    set synth_cells 0.0
    set synth_srams 0.0
    set counted 0
    set file [open $::env(CHECK_SYNTH_NETLIST)]
    while {[gets $file line] >= 0} {
      if {![regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> name]} {
        continue
      }
      if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
        set name SDFHx${drive}_ASAP7_75t_$vt
      }
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "unknown cell $name in $::env(CHECK_SYNTH_NETLIST)"
      }
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[$master isBlock]} {
        set synth_srams [expr {$synth_srams + $area}]
      } else {
        set synth_cells [expr {$synth_cells + $area}]
      }
      incr counted
    }
    close $file
    if {$counted == 0} {
      error "no cells read from $::env(CHECK_SYNTH_NETLIST)"
    }
    set target [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
    set height_per_width 1.5
    set margin $::env(OUTLINE_CORE_MARGIN)
    lassign $::env(OUTLINE_SNAP) snap_x snap_y
    set core_size [expr {($synth_cells + $synth_srams) / $target}]
    set core_width [expr {sqrt($core_size / $height_per_width)}]
    set derived_width [expr {ceil(($core_width + 2 * $margin) / $snap_x - 1e-9) * $snap_x}]
    set derived_height [expr {ceil(($core_width * $height_per_width + 2 * $margin) / $snap_y - 1e-9) * $snap_y}]
    puts [format "outline: frozen netlist %d cells, %.0f um2 of standard cells at scan size, %.0f um2 of SRAMs" \
      $counted $synth_cells $synth_srams]
    check derived [expr {abs($width - $derived_width) < 0.001 && abs($height - $derived_height) < 0.001}] \
      [format "%.3f x %.3f um, derived %.3f x %.3f um from %s%% utilization at 2:3" \
        $width $height $derived_width $derived_height $::env(OUTLINE_UTILIZATION)]

    # Hold the slice to a 2:3 rectangle
    set ratio [expr {$width / $height}]
    set aspect_error [expr {100.0 * abs($ratio / (2.0 / 3.0) - 1)}]
    check aspect [expr {$aspect_error <= $::env(OUTLINE_ASPECT_TOLERANCE)}] \
      [format "width/height %.4f, %.2f%% from 2:3, limit %s%%" $ratio $aspect_error $::env(OUTLINE_ASPECT_TOLERANCE)]

    # Report the placed and routed utilization beside it
    # Buffers, the clock tree and repair add cells after the outline is fixed, so these figures
    # are reported, not held to the target.
    set file [open $::env(CHECK_PLACE_REPORT)]
    set place_report [read $file]
    close $file
    if {![regexp {Design area ([0-9.]+) um\^2} $place_report -> placed_area]} {
      error "no design area in $::env(CHECK_PLACE_REPORT)"
    }
    puts [format "outline: REPORTED utilization placed %.1f%%, routed %.1f%%, standard cells and SRAMs over the core, sized at %s%%" \
      [expr {100.0 * $placed_area / $core_area}] $total $::env(OUTLINE_UTILIZATION)]
    lassign [stated_outline $specification Slice] stated_width stated_height tolerance
  } else {
    lassign [stated_outline $specification die] stated_width stated_height tolerance
  }
  check outline [expr {abs($width - $stated_width) <= $tolerance && abs($height - $stated_height) <= $tolerance}] \
    [format "%.3f x %.3f um, stated %s x %s um within %s um" $width $height $stated_width $stated_height $tolerance]
} message]} {
  puts "outline: FAIL $level could not be checked: $message"
  incr failures
}

puts "outline: $level, $failures failures"
exit [expr {$failures > 0}]
