# slow-corner slack of each SRAM read path of one level (SRAM_LEVEL, eq_mf or
# savaii_eq), on the layout and parasitics of a sign-off run (SIGNOFF_OUT, its
# --out folder) and the functional constraints (SRAM_SDC); a read path with
# negative slack, a missing SRAM or a missing path fails the check
set level $::env(SRAM_LEVEL)
set out $::env(SIGNOFF_OUT)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
switch -- $level {
  eq_mf {
    set srams {64x64}
    set expected 6
  }
  savaii_eq {
    set srams {64x64 256x64 256x32}
    set expected 5
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty $::env(EQ_MF_VIEWS)/eq_mf_slow.lib
  }
  default {
    error "unknown level $level"
  }
}
foreach sram $srams {
  read_liberty $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/slow_1p08V_125C.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

set macros [lsort [lmap inst [get_cells -hierarchical *.u_mem] {get_full_name $inst}]]
if {[llength $macros] != $expected} {
  error "expected $expected SRAMs, found [llength $macros]"
}
set failed 0
foreach macro $macros {
  set path [lindex [find_timing_paths -through [get_pins $macro/A_DOUT*] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "no read path through $macro"
  }
  set slack [get_property $path slack]
  puts [format "read %-24s slack %7.3f ns to %s" $macro $slack [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failed
  }
}
if {$failed} {
  puts "sram-read-slack $level: $failed of [llength $macros] read paths fail"
  exit 1
}
puts "sram-read-slack $level: all [llength $macros] read paths met"
