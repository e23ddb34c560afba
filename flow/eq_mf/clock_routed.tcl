# clock latency padding on the routed database (CLOCK_BALANCE_ROUTED)
#
# The padding of the tree stage and of global routing works on estimated
# wires, and in trial run 46b the routed and repaired registers still spread
# 0.426 ns at slow (2.146 to 2.572 ns): the detailed routes and the strip
# buffers' wires moved branches by up to 0.5 ns against the global-route
# estimate. This pass reads the routed database with the parasitics that
# sign-off's extraction gives (flow/eco_extract.tcl, written just before),
# pads the branches that lead the latest register as flow/clock_balance.tcl
# does, once, places the new buffers in free sites without moving a placed
# cell (inside a placement fence when one lies within
# CLOCK_BALANCE_FENCE_REACH um), and routes their nets incrementally. The flow runs it twice, each time
# on a fresh extraction, before the routed setup and hold repair.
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
if {$::env(CLOCK_BALANCE_ROUTED_PASS) == 1} {
  file delete -force $::balance_target_file
}
set ::balance_fence_reach $::env(CLOCK_BALANCE_FENCE_REACH)
set count [::balance_clock clk]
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
