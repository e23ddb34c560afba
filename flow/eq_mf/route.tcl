source flow/wire_rc.tcl

# strip buffers
# Metal2 to Metal4 are blocked over the SRAMs, so a net whose pins lie on both
# sides of a macro pair can only climb through the strips beside the column.
# the global router searches close to a net's pins and gives up on a detour of
# several hundred microns, so each such net is split by a buffer standing in
# the nearer strip, on the driver's side of the pair
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set column_left [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
set column_right [tcl::mathfunc::max {*}[lmap box $macros {$box xMax}]]

# macro rows closer than a channel's width count as one barrier
set rows [lsort -integer -index 0 [lmap box $macros {list [$box yMin] [$box yMax]}]]
set barriers {}
foreach row $rows {
  lassign $row low high
  if {[llength $barriers] && $low - [lindex $barriers end 1] < [ord::microns_to_dbu 20]} {
    lset barriers end 1 [expr {max($high, [lindex $barriers end 1])}]
  } else {
    lappend barriers [list $low $high]
  }
}

proc pin_y {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_x {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# the crossings of a pair are shared between the two strips, west for the nets
# whose pins lie furthest west. the west strip takes 40% because the sample
# ports and the lanes' own wiring fill it first. a macro pin counts on the side
# of the pair that its edge faces
set strip_west [expr {([$core xMin] + $column_left) / 2}]
set strip_east [expr {($column_right + [$core xMax]) / 2}]
set margin [ord::microns_to_dbu 20]
set count 0
foreach barrier $barriers {
  lassign $barrier low high
  if {$low - [$core yMin] < $margin || [$core yMax] - $high < $margin} continue
  set middle_y [expr {($low + $high) / 2}]

  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set below [expr {[pin_y $driver] < $middle_y}]
    set far {}
    set xs [pin_x $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$below == ([pin_y $iterm] > $middle_y)} {
        lappend far $iterm
        lappend xs [pin_x $iterm]
      }
    }
    if {[llength $far]} {
      set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      lappend crossings [list $middle $net $below $far]
    }
  }

  set crossings [lsort -integer -index 0 $crossings]
  set west [expr {int(0.4 * [llength $crossings])}]
  foreach crossing $crossings {
    lassign $crossing middle net below far
    set x [expr {[incr west -1] >= 0 ? $strip_west : $strip_east}]
    set y [expr {$below ? $low - $margin : $high + $margin}]
    set cell [expr {[$net getSigType] eq "CLOCK" ? "sg13g2_buf_16" : "sg13g2_buf_4"}]
    set pins [lmap iterm $far {get_pins [$iterm getName]}]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name strip_buffer_$count -net_name strip_net_$count
    incr count
  }
}
puts "strip buffers: $count"

# vertical capacity
# the strips carry every crossing between channels, so the global router gets
# more of Metal2 and Metal4 than the floorplan's settings leave it
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal4 0.05

# port buffers
# the scan inputs arrive after the flow has buffered its ports, so any input
# port that still meets logic directly gets a buffer beside its pin
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  if {![llength $loads]} continue
  set pin [$bterm getBBox]
  set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
    -location [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMin]]] \
    -buffer_name port_buffer_$name -net_name port_net_$name
  incr added
}
puts "port buffers: $added"

# macro pin edges
# a via from Metal1 onto an SRAM pin at the macro's edge touches the macro's
# own Metal1 inside it, which only LVS sees, so Via1 is kept off the pin band
set via1 [[ord::get_db_tech] findLayer Via1]
set reach [ord::microns_to_dbu 0.6]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
    set edge [$box yMin]
  } else {
    set edge [$box yMax]
  }
  odb::dbObstruction_create $block $via1 [$box xMin] [expr {$edge - $reach}] [$box xMax] [expr {$edge + $reach}]
}

# port diodes
# the chip reads this block through an abstract that carries no gate area, so
# its wires into these ports are never checked against the gates inside; a
# diode next to each input port covers the chip's share of the net
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

  set name "port_diode_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net

  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}
puts "port diodes: $added"

global_connect
detailed_placement
check_placement

# repair moves
# buffering moves at this stage strung chains of 40 rebuffer cells on the
# adder tree's side paths, so repair after global routing only sizes, swaps and
# clones
set ::env(SETUP_MOVE_SEQUENCE) "unbuffer,sizeup,swap,clone,split"

# clock latency padding once more (CLOCK_BALANCE, off in the default flow):
# the strip buffers above put a buf_16 and a strip's wire on every clock net
# that crosses a macro pair, and in trial run 46 the registers behind them,
# balanced within 0.166 ns at the tree, arrived 0.4 ns after the rest once
# routed
if {$::env(CLOCK_BALANCE)} {
  source flow/wire_rc.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  source flow/clock_balance.tcl
  puts "clock balance, after the strip buffers: [::balance_clock clk] buffers added"
}
