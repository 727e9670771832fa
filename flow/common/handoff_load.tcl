# Load check of one hand-off view

set kind $::env(HANDOFF_KIND)
set view $::env(HANDOFF_VIEW)
set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)

proc fail {message} {
  puts "handoff: FAIL $::kind [file tail $::view]: $message"
  exit 1
}

proc loaded {message} {
  puts "handoff: loaded $::kind [file tail $::view]: $message"
}

# Read the cells and link the level's netlists
# The top links either on the slice's abstract and view (BLOCK_LEFS, BLOCK_VIEWS) or flat with the
# slice's netlist, as its constraints name pins inside the slices.
proc link_level {netlists} {
  source $::env(FLOW_DIR)/common/corners.tcl
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design {*}$::env(HANDOFF_LINK) $::level
}

proc count_unannotated {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set loaded 0
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Found *" $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
      set pin [get_ports -quiet $line]
    }
    if {$pin eq ""} {
      fail "unparsed annotation line: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr loaded
    }
  }
  return $loaded
}

if {![file isfile $view]} {
  fail "no file"
}

if {[catch {
  switch $kind {
    liberty {
      # Read the view alone and find the level's cell and its clock tree paths
      read_liberty $view
      set library [file rootname [file tail $view]]
      set cell [get_lib_cells -quiet $library/$level]
      if {$cell eq ""} {
        fail "no cell $library/$level"
      }
      set pins [llength [get_lib_pins -quiet $library/$level/*]]
      set stream [open $view]
      set text [read $stream]
      close $stream
      set clocks [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;} $text]
      set latencies {}
      foreach {match clock} $clocks {
        set start [string first "pin(\"$clock\")" $text]
        set end [string first "    pin(" $text [expr {$start + 1}]]
        set body [string range $text $start $end]
        foreach side {min max} {
          set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)}]
          if {![regexp $pattern $body match rise]} {
            fail "no $side clock tree path on $clock"
          }
          lappend latencies "$clock $side $rise ps"
        }
      }
      if {![llength $clocks]} {
        fail "no clock pin"
      }
      loaded "cell $level, $pins pins, clock tree paths at the least slew: [join $latencies {, }]"
    }
    lef {
      # Read the abstract on the technology and count its pins and obstructions
      read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
      read_lef $view
      set master [[ord::get_db] findMaster $level]
      if {$master eq "NULL" || $master eq ""} {
        fail "no macro $level"
      }
      set types {}
      set supplies {}
      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        dict incr types $type
        if {$type in {POWER GROUND}} {
          set layers {}
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              dict incr layers [[$box getTechLayer] getName]
            }
          }
          lappend supplies "[$mterm getName] ($type) on [join [lsort [dict keys $layers]] /]"
        }
      }
      set obstructions {}
      foreach box [$master getObstructions] {
        dict incr obstructions [[$box getTechLayer] getName]
      }
      foreach type {SIGNAL POWER GROUND} {
        if {![dict exists $types $type]} {
          fail "no $type pin"
        }
      }
      if {![dict size $obstructions]} {
        fail "no obstruction"
      }
      set size [format "%.3f x %.3f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
      loaded "macro $level $size, [dict get $types SIGNAL] signal pins, supplies [join $supplies {, }],\
        obstructions on [join [lsort -dictionary [dict keys $obstructions]] { }]"
    }
    netlist {
      # Link the netlist and count its instances and supply connections
      link_level [list $view]
      set block [ord::get_db_block]
      set supplies {}
      foreach net [$block getNets] {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne "" && [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          lappend supplies "[$net getName] [llength [$net getITerms]] pins"
        }
      }
      if {$::env(HANDOFF_SUPPLY) && ![llength $supplies]} {
        fail "no supply connection"
      }
      loaded "linked $level, [llength [$block getInsts]] instances, supply nets: [expr {[llength $supplies] ? [join $supplies {, }] : {none}}]"
    }
    spef {
      # Link the level's netlist and read the wires onto it
      link_level $::env(HANDOFF_NETLISTS)
      read_spef $view
      set unannotated [count_unannotated]
      if {$unannotated > 0} {
        fail "$unannotated loaded drivers without wires"
      }
      loaded "every loaded driver of $level has its wires"
    }
    sdc {
      # Link the level's netlists and read the constraints
      link_level $::env(HANDOFF_NETLISTS)
      read_sdc $view
      set clocks [lmap clock [all_clocks] {get_name $clock}]
      if {![llength $clocks]} {
        fail "no clock"
      }
      set stream [open $view]
      set commands 0
      while {[gets $stream line] >= 0} {
        if {$line ne "" && ![string match "#*" $line]} {
          incr commands
        }
      }
      close $stream
      loaded "read onto $level, $commands commands, clocks [join $clocks { }]"
    }
    default {
      fail "unknown kind"
    }
  }
} message]} {
  fail $message
}
exit 0
