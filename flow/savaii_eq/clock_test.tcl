# shift-mode latency of the test clock muxes (CLOCK_TEST_ROUTED), on the
# routed database with extracted parasitics, in the mode that ECO_SDC gives
# In shift mode the receive, ring and output registers run on CORE_CLK through
# the test input of their clock mux, behind trees that the padding of the
# core registers does not reach. In trial run 58 the output registers were
# clocked at 1.666 ns against a mean of 3.452 ns over every register, and
# sign-off's shift-mode port skew read 1.786 ns against 1.5 ns; in trial run
# 58c, after a chain ahead of the output registers' mux, the receive unit's
# falling-edge registers read 5.125 ns against a mean of 3.479 ns, since the
# input pad passes CORE_CLK's falling edge about 1.2 ns later than its rising
# edge at slow and their mux took its test input from a padded leaf.
# Each mux's registers, at the edge that clocks each of them, are centred on
# the mean of every CORE_CLK register: a mux whose registers' midpoint leads
# that mean by more than CLOCK_BALANCE_STEP gets a chain of CLOCK_BALANCE_CELL
# buffers ahead of its test input, which only that mode uses; one whose
# midpoint lags by more takes its test input from an earlier net of the
# buffers that feed it (one with fewer than 8 loads), the buffers left
# without a load are removed, and a chain makes up what the earlier net
# gives too much. An earlier net whose driver lies more than
# CLOCK_TEST_REACH um from the mux feeds it through a CLOCK_TEST_FEED_CELL
# beside that driver: in run 66 the receive mux at the west edge took its
# input straight from clknet_1_0_2_core_clk, driven 1.76 mm away, and the
# new branch delayed the net's whole subtree, the DFE's history registers
# among it (hold -0.176 ns at fast in functional mode, 67 shift-mode misses
# at fast), and the mux's own registers as well (u_rx.fall_q[0] at
# 4.123 ns).
if {!$::env(CLOCK_TEST_ROUTED)} {
  puts "clock test muxes: off (CLOCK_TEST_ROUTED 0)"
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
set stale {}
set moves {}
set n 0
foreach mux $muxes {
  set registers [::mux_registers [[$mux findITerm X] getNet]]
  set arrivals {}
  foreach pin $registers {
    set arrival [::balance_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "clock test muxes: no CORE_CLK arrival behind [$mux getName]"
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set middle [expr {($low + $high) / 2.0}]
  set lag [expr {$middle - $all}]
  set a1 [[$mux findITerm A1] getNet]
  set a1_arrival [::balance_arrival [get_pins [$mux getName]/A1]]
  if {$a1_arrival eq ""} {
    error "clock test muxes: no CORE_CLK arrival at [$mux getName]/A1"
  }
  set want [expr {$a1_arrival - $lag}]
  set feed ""
  if {$lag > $::env(CLOCK_BALANCE_STEP)} {
    # walk up through the buffers that feed the test input
    set net $a1
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
      set input [[$buffer findITerm A] getNet]
      if {$input eq "NULL"} break
      set arrival [::balance_arrival [get_pins [$buffer getName]/A]]
      if {$arrival eq ""} break
      set loads 0
      foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads < 8} {
        set feed $input
        set feed_arrival $arrival
        if {$arrival <= $want} break
      }
      set net $input
    }
  }
  if {$feed ne ""} {
    set extra [expr {$want - $feed_arrival}]
    set count [expr {$extra < $::env(CLOCK_BALANCE_STEP) ? 0 : int(floor($extra / $::env(CLOCK_BALANCE_DELAY) + 0.5))}]
    set how [format "test input from %s at %.3f ns (was %.3f ns)" [$feed getName] $feed_arrival $a1_arrival]
  } else {
    set count [expr {-$lag < $::env(CLOCK_BALANCE_STEP) ? 0 : int(floor(-$lag / $::env(CLOCK_BALANCE_DELAY) + 0.5))}]
    set how [format "test input at %.3f ns" $a1_arrival]
  }
  set box [$mux getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  # the chain's first buffer, or the test input itself, is the pin that moves
  set head [get_pins [$mux getName]/A1]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins [get_pins [$mux getName]/A1] \
      -location [list $x $y] -buffer_name clock_test_[incr n]_ -net_name clock_test_net
    set net [[$mux findITerm A1] getNet]
    $net setSigType CLOCK
    set buffer [[$net getFirstOutput] getInst]
    lappend added [$buffer getName]
    if {$i == 0} {
      set head [get_pins [$buffer getName]/A]
    }
  }
  if {$feed ne ""} {
    lappend moves [list $head $a1 $feed $mux]
    lappend added [$mux getName]
  }
  puts [format "clock test muxes: %s, %d registers at %.3f to %.3f ns (midpoint %.3f) against a mean of %.3f ns, %s, %d buffers" \
    [$mux getName] [llength $registers] $low $high $middle $all $how $count]
}
# the moves come after every insert_buffer, which the estimator refuses
# once the timer's netlist has been edited otherwise (EST-0104); buffers left
# without a load go, up to a net that still has one
set feeds 0
foreach move $moves {
  lassign $move head net feed mux
  disconnect_pin [get_nets [$net getName]] $head
  set source [[$feed getFirstOutput] getInst]
  set from [$source getBBox]
  set to [$mux getBBox]
  set distance [ord::dbu_to_microns [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]]
  if {$distance > $::env(CLOCK_TEST_REACH)} {
    # a far net feeds the new branch through a buffer beside its driver, so
    # that the branch's wire does not load the net's own subtree
    set name clock_test_feed_[incr feeds]
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TEST_FEED_CELL)] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $branch
    [sta::sta_to_db_pin $head] connect $branch
    $inst setLocation [$from xMin] [$from yMin]
    $inst setPlacementStatus PLACED
    lappend added $name
    puts [format "clock test muxes: %s beside %s, %.0f um from %s" $name [$source getName] $distance [$mux getName]]
  } else {
    connect_pin [get_nets [$feed getName]] $head
  }
  lappend stale $net $feed
  while {1} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
    set input [[$buffer findITerm A] getNet]
    puts "clock test muxes: removed [$buffer getName] ([[$buffer getMaster] getName])"
    set stale [lsearch -all -inline -not -exact $stale $net]
    set ::eco_kept [lsearch -all -inline -not -exact $::eco_kept $buffer]
    set net_name [$net getName]
    delete_instance [get_cells [$buffer getName]]
    delete_net [get_nets $net_name]
    if {$input eq "NULL"} break
    lappend stale $input
    set net $input
  }
}
# the nets that lost the test input are routed again
foreach net $stale {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst $::eco_kept {
  $inst setPlacementStatus PLACED
}
puts "clock test muxes: $n buffers added, [llength $moves] test inputs moved, $feeds through a feed buffer"
eco_route_finish $added clock_test
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
