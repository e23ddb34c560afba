# shift-mode latency of the test clock muxes (CLOCK_BALANCE_ROUTED), on the
# routed database with extracted parasitics, in the mode that ECO_SDC gives
# In shift mode the receive, ring and output registers run on CORE_CLK through
# the test input of their clock mux, behind trees that the padding of the
# core registers does not reach. In trial run 58 the output registers were
# clocked at 1.666 ns against a mean of 3.452 ns over every register, and
# sign-off's shift-mode port skew read 1.786 ns against 1.5 ns. Each mux whose
# registers lead that mean by more than CLOCK_BALANCE_STEP gets a chain of
# CLOCK_BALANCE_CELL buffers ahead of its test input, which only that mode uses.
if {!$::env(CLOCK_BALANCE_ROUTED)} {
  puts "clock test muxes: off (CLOCK_BALANCE_ROUTED 0)"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
source flow/savaii_eq/eco_route.tcl
source flow/clock_balance.tcl
set ::balance_clock_name CORE_CLK
worst_slack -max

# registers behind a clock net, through buffers and inverters
proc ::mux_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set next [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
      if {$next ne "NULL"} {
        lappend pins {*}[::mux_registers $next]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc ::mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [::balance_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

set all [::mean_arrival [all_registers -clock CORE_CLK -edge_triggered -clock_pins]]
if {$all eq ""} {
  error "clock test muxes: no CORE_CLK register with an arrival"
}
set block [ord::get_db_block]
set muxes {}
foreach inst [$block getInsts] {
  if {![string match *clk_mux* [$inst getName]] || ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
  lappend muxes $inst
}
if {![llength $muxes]} {
  error "clock test muxes: no clock mux found"
}

eco_route_start
foreach inst $::eco_kept {
  $inst setPlacementStatus LOCKED
}
set added {}
set n 0
foreach mux $muxes {
  set registers [::mux_registers [[$mux findITerm X] getNet]]
  set mean [::mean_arrival $registers]
  if {$mean eq ""} {
    error "clock test muxes: no CORE_CLK arrival behind [$mux getName]"
  }
  set lack [expr {$all - $mean}]
  set count [expr {$lack < $::env(CLOCK_BALANCE_STEP) ? 0 : int(floor($lack / $::env(CLOCK_BALANCE_DELAY) + 0.5))}]
  set box [$mux getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins [get_pins [$mux getName]/A1] \
      -location [list $x $y] -buffer_name clock_test_[incr n]_ -net_name clock_test_net
    set net [[$mux findITerm A1] getNet]
    $net setSigType CLOCK
    lappend added [[[$net getFirstOutput] getInst] getName]
  }
  puts [format "clock test muxes: %s, %d registers at %.3f ns against %.3f ns, %d buffers" \
    [$mux getName] [llength $registers] $mean $all $count]
}
foreach inst $::eco_kept {
  $inst setPlacementStatus PLACED
}
puts "clock test muxes: [llength $added] buffers added"
eco_route_finish $added clock_test
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
