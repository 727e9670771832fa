# Workload power of each instance, with and without data activity

# Inputs from the environment
# POWER_RUN: a level's sign-off folder, with its layout, parasitics, activity and power script
# POWER_OUT: folder for the two tables
# POWER_CLOCKS: clock ports
set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
set clock_ports $::env(POWER_CLOCKS)
file mkdir $out

# Read the libraries, layout and parasitics of the sign-off's power run
set libs {}
set script [open $run/power/power.tcl]
while {[gets $script line] >= 0} {
  if {[regexp {^set ::so::libs (.*)$} $line -> list_text]} {
    set libs [subst $list_text]
  }
}
close $script
if {[llength $libs] == 0} {
  puts "power: no library list in $run/power/power.tcl"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# Apply the workload's activity
namespace eval ::so {}
source $run/activity/activity.tcl

# Trace the clock network from its ports through buffers, inverters and clock gates
set clock_pins [dict create]
set clock_cells [dict create]
set queue {}
foreach port $clock_ports {
  foreach net [get_nets -quiet $port] {
    lappend queue $net
  }
}
if {[llength $queue] == 0} {
  puts "power: no clock net among $clock_ports"
  exit 1
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} {
      continue
    }
    dict set clock_pins $name 1
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[regexp {^(BUF|INV|HB|ICG)} $cell]} {
      dict set clock_cells [string map {\\ {}} [get_full_name $inst]] 1
      foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        dict set clock_pins [get_full_name $output] 1
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] > 0} {
          lappend queue $next
        }
      }
    }
  }
}
puts "power: [dict size $clock_cells] clock cells, [dict size $clock_pins] clock pins"

# Write each instance's power: internal, switching, leakage
proc write_table {file_name} {
  set table [open $file_name w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}

puts "power: workload activity"
write_table $out/workload.tsv

# Stop every pin off the clock network, so that a register's internal power is its clock pin's alone
set stopped 0
foreach inst [sta::network_leaf_instances] {
  if {[dict exists $clock_cells [string map {\\ {}} [get_full_name $inst]]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [dict exists $clock_pins [get_full_name $pin]]} {
      continue
    }
    sta::set_power_pin_activity $pin 0 0
    incr stopped
  }
}
puts "power: clock network alone, $stopped pins stopped"
write_table $out/clock_only.tsv

# Write each net's driver and loads, for the attribution of unnamed cells
set edges [open $out/nets.tsv w]
foreach net [get_nets -quiet *] {
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set inst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $inst
    } else {
      lappend loads $inst
    }
  }
  puts $edges "[get_full_name $net]\t[join $drivers { }]\t[join [lsort -unique $loads] { }]"
}
close $edges

set port_list [open $out/ports.tsv w]
foreach port [get_ports *] {
  puts $port_list "[get_full_name $port]\t[get_property $port direction]"
}
close $port_list

set clock_list [open $out/clock_cells.txt w]
puts $clock_list [join [dict keys $clock_cells] \n]
close $clock_list
puts "power: done"
