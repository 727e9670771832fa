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

# Write the corner's view
set process [string tolower [dict get $corner_process $corner]]
set view $views_dir/${design}_$process.lib
write_timing_model -library_name ${design}_$process $view
puts "views: $corner view $view"

# Report the clock latency that the view carries, at its least input slew
set stream [open $view]
set text [read $stream]
close $stream
foreach {match side rise} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text] {
  puts "views: $corner $side clock tree path $rise ps, rising"
}
puts "views: done"
