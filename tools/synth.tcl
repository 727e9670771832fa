# Synthesis of one level

# Take the level from the command line; the script runs from the repository's root
set level [lindex $argv 0]
if {$level ni {a2a_slice a2a_top}} {
  error "usage: gatesyn tools/synth.tcl a2a_slice|a2a_top (not '$level')"
}
set out build/synth/$level
file mkdir $out
puts "synth: $level into $out"

# Run on four threads
set_thread_count 4

# Read the slow corner in three flavours
# The standard cells are in ps and fF and must come first, since the first library sets the units;
# the SRAM's view, in ns and pF, comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend cell_libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour].lib.gz
  }
  lappend cell_libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set sram_library $platform/lib/NLDM/fakeram_256x64.lib
read_liberty {*}$cell_libraries $sram_library

# Read the technology, cell and SRAM outlines
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Bar the cells that layout and scan can't take
# DFFHQx4 and DFFLQx4 have no scan twin, and layout swaps every DFFHQN for an SDFH later. Scan
# flops come only from the layout's scan step. ICG cells stay free: a barred cell would dissolve the
# RTL's own clock gates into enable muxes, and no clock gate is inferred without clock gating.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# Choose tie cells and port buffers
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Count port budgets from the registers' clock, as sign-off does, and not from the clock port
set_layout_estimate -figures {latency 0}

# Keep every register of the RTL, stored as written
# Sign-off's RTL check and the equivalence check pair registers by name, so constant, equal and
# complementary registers must stay as they are.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set sources [list rtl/a2a_pkg.sv {*}[lsort [glob rtl/lib/*.sv]]]
if {$level eq "a2a_slice"} {
  lappend sources {*}[lsort [glob rtl/slice/*.sv]]
  read_rtl -top a2a_slice {*}$sources
  set_reset_inputs rst_n
} else {
  # Keep the hardened slice as a black box; its RTL gives only its ports here
  lappend sources {*}[lsort [glob rtl/spine/*.sv]] rtl/slice/a2a_slice.sv rtl/a2a_top.sv
  read_rtl -top a2a_top -blackbox a2a_slice {*}$sources
  set_reset_inputs {core_rst_n apb_rst_n}
}
puts "synth: [llength $sources] source files"

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Derate cells 5% beyond the constraints, as room for what placement and routing lose
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.15 -cell_delay [get_lib_cells */fakeram_256x64]

# Build, keeping the inner stages for the equivalence check
file delete -force $out/stages
puts "synth: building"
synthesize -effort high -stages $out/stages
write_netlist $out/netlist.v
puts "synth: wrote $out/netlist.v"

# Write the reference and the job for the equivalence check
# Where the RTL leaves values open (x, undriven nets, full or parallel cases), the netlist may take
# any value there, so the job lets an x of the reference match either value. The top has two
# unrelated clocks, under which the checker's guard against pulses can't be kept.
write_reference -findings $out/reference.findings $out/reference.v
set findings [open $out/reference.findings]
set open_values [regexp -all -line {^(x|undriven|full_case|parallel_case) } [read $findings]]
close $findings
if {$open_values} {
  set golden_x dont_care
  puts "synth: the RTL leaves $open_values values open (reference.findings), so the equivalence job takes golden_x dont_care"
} else {
  set golden_x free
}
if {$level eq "a2a_slice"} {
  set clocks {'core_clk'}
  set control_rule on
} else {
  set clocks {'core_clk', 'apb_clk'}
  set control_rule off
}
set template [open tools/equivalence.yaml]
set job [string map [list @LEVEL@ $level @CLOCKS@ $clocks @CONTROL_RULE@ $control_rule @GOLDEN_X@ $golden_x \
  @LIBRARIES@ '[join [list {*}$cell_libraries $sram_library] "', '"]'] [read $template]]
close $template
set job_file [open $out/equivalence.yaml w]
puts -nonewline $job_file $job
close $job_file

# Report results, cells and the worst paths
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt

# Count cells as the documents and sign-off count them
set total 0
set area 0.0
set logic 0
set flops 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macros
    continue
  }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr flops
  }
  if {![get_property $cell is_buffer] && ![regexp {^(BUF|TIE)} $master]} {
    incr logic
  }
}

# Take the worst slack of the layout estimate, which the ideal-clock reports leave out
set estimate_slack 1e30
set estimate [open $out/estimate.txt]
foreach {match slack} [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]] {
  set estimate_slack [expr {min($estimate_slack, $slack)}]
}
close $estimate
set ideal_slack [worst_slack -max]
set summary [open $out/cells.txt w]
puts $summary "level $level"
puts $summary "total_cells $total"
puts $summary "logic_cells $logic"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_share [format %.3f [expr {$total ? double($slvt) / $total : 0}]]"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "estimated_slack_ps [format %.1f $estimate_slack]"
puts $summary "ideal_clock_slack_ps [format %.1f $ideal_slack]"
close $summary
puts "synth: $total cells, $logic logic, $flops flops, $macros macros, area [format %.0f $area] um2"
puts "synth: SLVT [format %.1f%% [expr {$total ? 100.0 * $slvt / $total : 0}]], worst slack [format %.1f $estimate_slack] ps by the layout estimate, [format %.1f $ideal_slack] ps with ideal clocks"
