# Flat design at one corner

set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "$::check_prefix: PASS $name: $detail"
  } else {
    puts "$::check_prefix: FAIL $name: $detail"
    incr ::failures
  }
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
}

# Read the wires of every level, the top's own without a path
proc read_parasitics {} {
  foreach {path spef} $::env(CHECK_SPEFS) {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# Check the inputs before any tool command
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
foreach netlist $::env(CHECK_NETLISTS) {
  require_file $netlist
}
foreach {path spef} $::env(CHECK_SPEFS) {
  require_file $spef
}
require_file $sdc
if {[llength $::env(CORNERS)] != 1} {
  error "one corner a run, not $::env(CORNERS)"
}

# Read the cells of the one corner
# A session with several corners loaded mixes them in the figures, so each run loads one.
source $::env(FLOW_DIR)/common/corners.tcl
set corner [lindex $corners 0]

# Link the levels into one flat netlist
# The slice's netlist is read as the a2a_slice module, so its instances are linked to the routed
# slice and not to its abstract.
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(CHECK_TOP)
puts "$check_prefix: $::env(LEVEL) linked flat from [llength $::env(CHECK_NETLISTS)] netlists, mode $mode, corner $corner"

# Find the clock pin of each slice
set slice_clock_pins {}
set slice_instances [expr {[info exists ::env(CHECK_SLICE_INSTANCES)] ? $::env(CHECK_SLICE_INSTANCES) : ""}]
foreach instance $slice_instances {
  set pins [get_pins -quiet -of_objects [get_nets -quiet $instance/core_clk] -filter "direction == input"]
  if {$pins eq ""} {
    error "no clock load found behind $instance/core_clk"
  }
  lappend slice_clock_pins {*}$pins
}

# Read the wires, the constraints and the wires again
# The constraints set port loads after the wires are read, and a load set that late is timed
# wrongly until the wires are read again.
# The clock is stopped at the slices' clock pins while the constraints are read, so that the
# port budgets count from the mean arrival at the top's own registers. Sign-off times the slices
# as macros and leaves them out of that mean. Their registers, which the clock reaches about
# 40 ps after the spine's at SS, would otherwise move the reference pin into a slice.
set ::clock_tree_built 1
read_parasitics
if {[llength $slice_clock_pins]} {
  set_disable_timing $slice_clock_pins
}
read_sdc $sdc
if {[llength $slice_clock_pins]} {
  unset_disable_timing $slice_clock_pins
}
read_parasitics

# Check that every driver with a load has its wires
# A SPEF read under the wrong path leaves a whole level unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
set unparsed {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {$pin eq ""} {
    set pin [get_ports -quiet $line]
  }
  if {$pin eq ""} {
    lappend unparsed $line
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    incr unannotated
  }
}
check parasitics [expr {$unannotated == 0 && [llength $unparsed] == 0}] \
  "$unannotated loaded drivers without wires, $unloaded drivers without loads left out[expr {[llength $unparsed] ? ", unparsed: [lrange $unparsed 0 4]" : ""}]"
