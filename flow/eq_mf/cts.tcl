# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock latency padding, before the macro clocks take their nodes
# (CLOCK_BALANCE, off in the default flow)
# The pass reads the tree with the estimate's wire values (flow/wire_rc.tcl),
# as check-targets reads it.
if {$::env(CLOCK_BALANCE)} {
  source flow/wire_rc.tcl
  estimate_parasitics -placement
  source flow/clock_balance.tcl
  puts "clock balance: [::balance_clock clk] buffers added"
}

# registers' mean clock arrival, slow corner
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set total [expr {$total + $arrival}]
  incr count
}
set register_arrival [expr {$total / $count}]

# tree nodes with a free output, on the ungated tree only: a node is taken if
# buffers alone lead back from it to the clock port
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set block [ord::get_db_block]
set nodes {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![ungated $inst]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 7} continue
  set box [$inst getBBox]
  set arrival [get_property [get_pins [$output getName]] arrival_max_rise]
  lappend nodes [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
}

# macro clocks
# Each SRAM gets a buffer at its clock pin, fed from the nearest tree node whose
# arrival leaves the macro SRAM_CLOCK_LEAD ahead of the registers. The buffer
# and its wire take about 0.15 ns.
set lead $::env(SRAM_CLOCK_LEAD)
set target [expr {$register_arrival - $lead - 0.15}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm A_CLK]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach node $nodes {
    lassign $node net x y arrival
    if {$arrival < $target - 0.15 || $arrival > $target + 0.05} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no tree node within the lead window for $inst_name (target $target ns)"
  }

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $pin connect $net
  set below [expr {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y}]
  set offset [ord::microns_to_dbu 6]
  set buffer_y [expr {$below ? [$macro_box yMin] - $offset - [$buffer_master getHeight] : [$macro_box yMax] + $offset}]
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "macro clock %s from %s, %.0f um away" $inst_name [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# the macros' buffers load the nodes they hang on, and the registers below
# move: balance once more, with the macros' nodes held
if {$::env(CLOCK_BALANCE)} {
  puts "clock balance, after the macro clocks: [::balance_clock clk] buffers added"
}

foreach entry $::macro_clock_pins {
  set arrival [get_property [get_pins [lindex $entry 0]/A_CLK] arrival_max_rise]
  puts [format "macro clock %s: %.3f ns, registers %.3f ns" [lindex $entry 0] $arrival $register_arrival]
}

# repair with the macro clocks in place, without buffering moves, which string
# long rebuffer chains on side paths
set ::env(SETUP_MOVE_SEQUENCE) "unbuffer,sizeup,swap,clone,split"
repair_timing_helper
detailed_placement
global_connect
