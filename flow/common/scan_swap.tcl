# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm test_se] getNet]

# Replace each flop by the scan flop of the same drive
# The library's scan flops have pins that the plain flops lack, so the master cannot be
# swapped in place: each flop is rebuilt under its own name, joined to its old nets and
# put back into its placement group.
set swapped 0
set other_sequential {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDF)} $master_name]} {
      dict incr other_sequential $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
dict for {master_name count} $other_sequential {
  puts "scan: $count $master_name left without scan"
}

# Tie the clock gates' test enable to test_se
# Only a test enable that is tied off or left open is moved; one driven by logic is reported.
set gates 0
set driven 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tied 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    $pin disconnect
    $pin connect $scan_enable
    incr gates
  } else {
    puts "scan: warning, [$inst getName] has its SE driven by logic, left alone"
    incr driven
  }
}
puts "scan: $gates clock gates had their SE moved to test_se, $driven left alone"
global_connect
