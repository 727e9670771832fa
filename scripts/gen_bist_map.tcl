# BIST map of the top's SRAMs

set tables_dir $::env(TABLES_DIR)
set top_database $::env(TOP_DATABASE)
set slice_database $::env(SLICE_DATABASE)
set rtl_dir $::env(RTL_DIR)
set sram_master $::env(SRAM_MASTER)
set script_name scripts/[file tail [info script]]

proc fail {message} {
  puts "bist_map: FAIL $message"
  exit 1
}

foreach path [list $top_database $slice_database] {
  if {![file isfile $path]} {
    fail "no database $path"
  }
}

# Read an RTL file with its whitespace squeezed
proc rtl_text {name} {
  set path $::rtl_dir/$name
  if {![file isfile $path]} {
    fail "no RTL file $path"
  }
  set file [open $path]
  set text [regsub -all {\s+} [read $file] { }]
  close $file
  return $text
}

# Require each RTL statement that the map rests on
# The map gives SRAM index 8s + b to bank b of slice s and 32 + t to table t, which holds only while
# these connections stand. A change to any of them stops the script.
proc require {name pattern} {
  if {![regexp -- $pattern [rtl_text $name]]} {
    fail "$name no longer holds /$pattern/, so the BIST map must be derived again"
  }
}

require a2a_pkg.sv {localparam int NUM_BANKS = 8;}
require a2a_pkg.sv {localparam int NUM_SRAMS = NUM_SLICES \* NUM_BANKS \+ 2;}
require slice/stage_xbar.sv {begin : gen_bank .*stage_bank u_bank \(.*\.bist_fail \(bist_fail\[b\]\)}
require slice/slice_bist.sv {mb_fail <= bist_fail;}
require slice/a2a_slice.sv {\.core_mb_fail \(core_mb_fail\)}
require slice/a2a_slice.sv {slice_bist u_bist \(.*\.mb_fail \(core_mb_fail\)}
require slice/slice_port_regs.sv {mb_fail <= core_mb_fail;}
require spine/table_store.sv {begin : g_table .*table_collar u_collar \(.*\.mb_fail \(mb_fail\[t\]\)}
require spine/a2a_spine.sv {table_store u_table_store \(.*\.mb_fail \(table_fail\)}
require spine/a2a_spine.sv {\.slice_fail \(slice_mb_fail\), \.table_fail \(table_fail\),}
require spine/a2a_spine.sv {\.fail \(bist_fail\),}
require spine/mbist_ctrl.sv {input logic \[NUM_SLICES-1:0\]\[NUM_BANKS-1:0\] slice_fail,}
require spine/mbist_ctrl.sv {fail <= \{table_fail, slice_fail\};}
require spine/csr.sv {if \(hit_fail0\) begin read_word = bist_fail\[31:0\];}
require spine/csr.sv {if \(hit_fail1\) begin read_word = \{30'd0, bist_fail\[NUM_SRAMS-1:32\]\};}
require spine/csr.sv {assign hit_fail0 = \(req_addr == ADDR_BIST_FAIL0\);}
require spine/csr.sv {assign hit_fail1 = \(req_addr == ADDR_BIST_FAIL1\);}

# Take the register addresses from the CSR block
set csr [rtl_text spine/csr.sv]
foreach register {BIST_FAIL0 BIST_FAIL1} {
  if {![regexp "localparam logic \\\[11:0\\\] ADDR_$register = 12'h(\[0-9A-Fa-f\]+);" $csr -> hex]} {
    fail "csr.sv gives no address for $register"
  }
  dict set address $register [format 0x%03X [expr {"0x$hex"}]]
}

# Number the slices by the fail port that each slice instance drives
set top_rtl [rtl_text a2a_top.sv]
set slice_number {}
foreach {match instance} [regexp -all -inline {a2a_slice (u_slice[0-9]+) \(} $top_rtl] {
  if {![regexp "a2a_slice $instance \\((\[^;\]*)\\);" $top_rtl -> ports]
      || ![regexp {\.mb_fail \(slice_mb_fail\[([0-9]+)\]\)} $ports -> number]} {
    fail "a2a_top.sv does not connect the fail bits of $instance"
  }
  dict set slice_number $instance $number
}
if {[lsort [dict values $slice_number]] ne {0 1 2 3}} {
  fail "a2a_top.sv numbers the slices [dict values $slice_number], not 0 to 3"
}
puts "bist_map: RTL read, [dict size $slice_number] slices, BIST_FAIL0 at [dict get $address BIST_FAIL0], BIST_FAIL1 at [dict get $address BIST_FAIL1]"

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Compose a slice SRAM's orientation with its slice's
# Both are R0, a mirror or R180, which compose by their flips.
set flips {R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}}
proc compose {outer inner} {
  foreach orient [list $outer $inner] {
    if {![dict exists $::flips $orient]} {
      fail "orientation $orient is not handled"
    }
  }
  lassign [dict get $::flips $outer] outer_x outer_y
  lassign [dict get $::flips $inner] inner_x inner_y
  set result [list [expr {$outer_x ^ $inner_x}] [expr {$outer_y ^ $inner_y}]]
  dict for {orient pair} $::flips {
    if {$pair eq $result} {
      return $orient
    }
  }
}

# Collect the slice's SRAMs from its routed database
read_db $slice_database
set block [ord::get_db_block]
set slice_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [plain_name $inst]
  if {![regexp {gen_bank\[([0-9]+)\]} $name -> bank]} {
    fail "slice SRAM $name names no bank"
  }
  set box [$inst getBBox]
  dict set slice_srams $bank [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
}
if {[lsort -integer [dict keys $slice_srams]] ne {0 1 2 3 4 5 6 7}} {
  fail "the slice holds SRAMs for banks [lsort -integer [dict keys $slice_srams]], not 0 to 7"
}
puts "bist_map: [dict size $slice_srams] SRAMs in [$block getName]"
ord::clear

# Place them in the top through each slice instance's transform, and add the tables
read_db $top_database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set table_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq $sram_master} {
    if {![regexp {g_table\[([0-9]+)\]} $name -> table]} {
      fail "top SRAM $name names no table"
    }
    set box [$inst getBBox]
    set index [expr {32 + $table}]
    dict set rows $index [list spine $name [$box xMin] [$box yMin] [$inst getOrient]]
    incr table_count
  } elseif {[dict exists $slice_number $name]} {
    if {$master ne "a2a_slice"} {
      fail "$name is an instance of $master"
    }
    set slice [dict get $slice_number $name]
    set instance_box [$inst getBBox]
    set transform [$inst getTransform]
    dict for {bank record} $slice_srams {
      lassign $record sram_name x1 y1 x2 y2 orient
      set rect [odb::Rect]
      $rect init $x1 $y1 $x2 $y2
      $transform apply $rect
      if {[$rect xMin] < [$instance_box xMin] || [$rect yMin] < [$instance_box yMin]
          || [$rect xMax] > [$instance_box xMax] || [$rect yMax] > [$instance_box yMax]} {
        fail "$name/$sram_name lands outside $name"
      }
      set index [expr {8 * $slice + $bank}]
      dict set rows $index [list $name $name/$sram_name [$rect xMin] [$rect yMin] [compose [$inst getOrient] $orient]]
    }
  }
}
if {[dict size $rows] != 34 || $table_count != 2} {
  fail "[dict size $rows] SRAMs found in the top, $table_count of them tables, not 34 and 2"
}
puts "bist_map: 34 SRAMs in [$block getName], 2 of them in the spine"

# Write the table
set lines [list ".. Generated by $script_name from the RTL and both routed databases; do not edit." "" \
  ".. list-table:: SRAMs under BIST, their fail bits and their placement in a2a_top" \
  "   :header-rows: 1" \
  "   :widths: 6 16 9 50 7 7 5" \
  "" \
  "   * - Index" \
  "     - Fail bit" \
  "     - Level" \
  "     - Instance" \
  "     - x (um)" \
  "     - y (um)" \
  "     - Orient"]
foreach index [lsort -integer [dict keys $rows]] {
  lassign [dict get $rows $index] level name x y orient
  if {$index < 32} {
    set bit "``BIST_FAIL0`` ([dict get $address BIST_FAIL0]) bit $index"
  } else {
    set bit "``BIST_FAIL1`` ([dict get $address BIST_FAIL1]) bit [expr {$index - 32}]"
  }
  lappend lines "   * - $index" "     - $bit" "     - $level" "     - ``$name``" \
    "     - [format %.3f [expr {double($x) / $dbu}]]" "     - [format %.3f [expr {double($y) / $dbu}]]" "     - $orient"
}
file mkdir $tables_dir
set file [open $tables_dir/bist_map.rst w]
puts $file [join $lines \n]
close $file
puts "bist_map: 34 SRAMs written to $tables_dir/bist_map.rst"
