# Slice timing view from placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/a2a_slice/settings.tcl

# Read the placed slice without outside drivers
# The constraints leave the input drivers out under timing_views, since a view would count the
# clock port's driver into every arc.
read_db $results_dir/2_place.odb
set ::timing_views 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the view for the top
write_timing_model $results_dir/$design.lib
puts "timing view: $results_dir/$design.lib, slow corner, placed wires"
