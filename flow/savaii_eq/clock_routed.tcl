# the chip's clock latency padding on the routed database
# (CLOCK_BALANCE_ROUTED), as the partition's flow/eq_mf/clock_routed.tcl does
# it, with the partition's clock pin and the SRAMs' clock pins as sinks
# (flow/savaii_eq/balance_sinks.tcl)
if {!$::env(CLOCK_BALANCE_ROUTED)} {
  puts "clock balance, routed: off (CLOCK_BALANCE_ROUTED 0)"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# nets that the pass changes are estimated from placement, every other net
# keeps its extraction
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef

source flow/savaii_eq/eco_route.tcl
source flow/clock_balance.tcl
source flow/savaii_eq/balance_sinks.tcl

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

eco_route_start
# placed cells are locked while the pass inserts, and the new buffers are
# legalized by eco_route_finish, which keeps every placed cell in its site
foreach inst $::eco_kept {
  $inst setPlacementStatus LOCKED
}
proc ::balance_legalize {} {}
set ::env(CLOCK_BALANCE_PASSES) 1
# the first session sets the target, the second keeps it, so that a buffer
# that lands late cannot raise every other branch
set ::balance_target_file $::env(RESULTS_DIR)/clock_balance_target.txt
set ::balance_extra_sinks [::chip_balance_sinks CORE_CLK]
if {$::env(CLOCK_BALANCE_ROUTED_PASS) == 1} {
  ::chip_balance_target CORE_CLK $::balance_target_file
}
set count [::balance_clock CORE_CLK]
foreach inst $::eco_kept {
  $inst setPlacementStatus PLACED
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts "clock balance, routed: $count buffers added"
eco_route_finish $added clock_balance
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
