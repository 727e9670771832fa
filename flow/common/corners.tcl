# Libraries at several corners

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
source $::env(PNR_HOOKS)
set corners $::env(CORNERS)
puts "corners: $::env(LEVEL), $corners, $::env(THREADS) threads"

# Name the corners before any library
define_corners {*}$corners

# Read the technology and cell views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# Read each corner's cells and the SRAM
# The SRAM has a typical view only, which serves every corner; the constraints derate it.
set corner_process {slow SS typical TT fast FF}
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  if {[info exists ::env(BLOCK_VIEWS)] && [dict exists $::env(BLOCK_VIEWS) $corner]} {
    read_liberty -corner $corner [dict get $::env(BLOCK_VIEWS) $corner]
  }
}
