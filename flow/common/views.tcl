# Abstract and timing views

source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
set views_dir $::env(VIEWS_DIR)
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "views: one corner a run, since with several each view takes the slow clock-to-output"
}

# Read the final slice
read_db $results_dir/5_final.odb

# Write the abstract once, with the supply pins on the top grid layer
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "views: abstract $::env(ABSTRACT_LEF)"
}

# Read the constraints without outside drivers
# The constraints leave the input drivers out under timing_views, since a view would count the
# clock port's driver into every arc.
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $results_dir/5_final.spef

# Write the corner's view without derates
# The writer takes the constraints' derates into the setup and hold arcs but leaves every delay arc
# at its nominal value. The top reads this copy in its layout, sign-off and views under its own
# derates, so that no delay of a slice is derated twice.
set process [string tolower [dict get $corner_process $corner]]
set nominal_dir [expr {[info exists ::env(NOMINAL_VIEWS_DIR)] ? $::env(NOMINAL_VIEWS_DIR) : "$views_dir/nominal"}]
file mkdir $nominal_dir
set nominal $nominal_dir/${design}_$process.lib
write_timing_model -library_name ${design}_$process $nominal
puts "views: $corner nominal view $nominal"

# Read the global OCV derates of the constraints
# A delay arc of the view then carries them as flat timing does: the late one in the groups of the
# latest times, the early one in those with an sdf_cond.
set derates {}
foreach file [glob [file dirname $::env(SDC)]/*.sdc] {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side value kind]} {
      dict lappend derates $side $kind $value
    }
  }
  close $stream
}
foreach side {early late} {
  if {![dict exists $derates $side] || [llength [dict get $derates $side]] != 4
      || [dict get [dict get $derates $side] cell] != [dict get [dict get $derates $side] net]} {
    error "views: the constraints need one global $side derate, equal for cells and nets, not [expr {[dict exists $derates $side] ? [dict get $derates $side] : "none"}]"
  }
}
set late_derate [dict get [dict get $derates late] cell]
set early_derate [dict get [dict get $derates early] cell]

# Margin of the view's arcs, in ps
# A path across a slice is written from the slice's view, whose tables the top interpolates in
# clock slew and load. Against flat timing that left the earliest output up to 0.26 ps early, so
# every arc gets a margin that keeps the view on the safe side.
set view_margin 0.5

# Scale and shift the numbers of one table line
proc adjust_values {line factor offset} {
  if {![regexp -indices {"([^"]*)"} $line -> range]} {
    return $line
  }
  set values [lmap value [split [string range $line {*}$range] ,] {
    string trimright [string trimright [format %.4f [expr {$value * $factor + $offset}]] 0] .
  }]
  return [string replace $line {*}$range [join $values ,]]
}

# Write the view with the derates and the margin on its arcs
# Latest times grow and earliest times shrink, and setup and hold checks grow by the margin. Clock
# tree paths stay nominal, since a tree builder balances to them.
set stream [open $nominal]
set lines [split [read $stream] \n]
close $stream
set output {}
set group {}
set depth 0
set delays 0
set checks 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group {}
  }
  if {$depth == 0 && ![regexp {^\s*timing\(\)\s*\{} $line]} {
    lappend output $line
    if {[string match "*Early times stand in the groups with an sdf_cond*" $line]} {
      lappend output "  /* Delay arcs carry the OCV derates, $late_derate late and $early_derate early, and checks and delays a margin of $view_margin ps. */"
    }
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }
  set text [join $group \n]
  set tables {}
  if {[regexp {timing_type : (rising_edge|falling_edge|combinational|combinational_rise|combinational_fall);} $text]} {
    if {[string first "sdf_cond" $text] >= 0} {
      set adjustment [list $early_derate -$view_margin]
    } else {
      set adjustment [list $late_derate $view_margin]
    }
    set tables {cell_rise cell_fall}
    incr delays
  } elseif {[regexp {timing_type : (setup|hold|recovery|removal)_(rising|falling);} $text]} {
    set adjustment [list 1 $view_margin]
    set tables {rise_constraint fall_constraint}
    incr checks
  }
  set table 0
  foreach entry $group {
    if {[regexp {^\s*([a-z_]+)\([^)]*\)\s*\{} $entry -> name]} {
      set table [expr {$name in $tables}]
    }
    lappend output [expr {$table ? [adjust_values $entry {*}$adjustment] : $entry}]
  }
}
if {$depth != 0 || $delays == 0 || $checks == 0} {
  error "views: $nominal did not parse, depth $depth, $delays delay and $checks check groups"
}
set view $views_dir/${design}_$process.lib
set stream [open $view w]
puts -nonewline $stream [join $output \n]
close $stream
puts "views: $corner view $view, $delays delay groups derated $late_derate late and $early_derate early, $checks check groups, margin $view_margin ps"

# Report the clock latency that the view carries, at its least input slew
set stream [open $view]
set text [read $stream]
close $stream
foreach {match side rise} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text] {
  puts "views: $corner $side clock tree path $rise ps, rising"
}
puts "views: done"
