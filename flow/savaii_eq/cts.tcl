# port budgets count from the built tree, so the constraints are read again;
# reading them redefines the clocks as ideal, so they are propagated again
# before repair
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
estimate_parasitics -placement

# tree nodes
# the net of a buffer in CORE_CLK's ungated tree, with a free load, whose
# arrival lies within a window and which is nearest to a point
proc ::tree_node {target x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_*core_clk* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 7} continue
    set arrival [::arrival [get_pins [$inst getName]/X]]
    if {$arrival < $target - 0.15 || $arrival > $target + 0.05} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# gated branches
# The tree builder balances a gated branch only up to its gate. A gate with a
# wide tree below it clocks its registers late (the DFE ring gate by 1.1 ns),
# and such a gate takes its clock from a buffer higher up the tree. The gates
# of the tap registers hang on the tree that the builder made for macros and
# gates, and clocked their registers 0.7 ns ahead of the DFE's other registers
# (run 26, global route), which the tap update paths lost; such a gate takes
# its clock from a later node near it.
proc ::clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[::clock_sinks $next]
      }
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc ::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set arrivals [lsort -real [lmap pin [all_registers -clock CORE_CLK -clock_pins] {::arrival $pin}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set block [ord::get_db_block]
set early_gates {}
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set registers [lmap pin [::clock_sinks [[$gate findITerm GCLK] getNet]] {::arrival $pin}]
  if {![llength $registers]} continue
  set late [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $median}]
  set clock [$gate findITerm CLK]
  set target [expr {[::arrival [get_pins [$gate getName]/CLK]] - $late}]
  if {$late <= -$::env(GATE_EARLY_LIMIT)} {
    lappend early_gates [list $gate $target $late]
    continue
  }
  if {$late < 0.5} continue

  set net [$clock getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match sg13g2_buf* [[[$upper_driver getInst] getMaster] getName]]} break
    if {[llength [$upper getITerms]] > 8} break
    set net $upper
    if {[::arrival [get_pins [$driver getName]/A]] <= $target} break
  }
  if {$net ne [$clock getNet]} {
    $clock disconnect
    $clock connect $net
    puts [format "clock gate %s: registers %.2f ns late, clock taken from %s" [$gate getName] $late [$net getName]]
  }
}

# early gates move after the search, so that each sees the tree as built
foreach entry $early_gates {
  lassign $entry gate target late
  set clock [$gate findITerm CLK]
  set box [$gate getBBox]
  lassign [::tree_node $target [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] net distance
  if {$net eq ""} {
    puts [format "clock gate %s: registers %.2f ns early, no tree node near %.3f ns" [$gate getName] [expr {-$late}] $target]
    continue
  }
  $clock disconnect
  $clock connect $net
  puts [format "clock gate %s: registers %.2f ns early, clock taken from %s %.0f um away" \
    [$gate getName] [expr {-$late}] [$net getName] [ord::dbu_to_microns $distance]]
}
estimate_parasitics -placement

# partition clock
# The partition's registers sit behind its own tree, whose insertion its slow
# view gives as the clock pin's minimum and maximum clock tree path. The tree
# builder balanced the pin itself against the chip's registers, which put the
# partition's registers about 1 ns behind them, so the pin is fed through a
# buffer from the tree node that leads the chip's median register by that
# insertion.
set view [open $::env(EQ_MF_VIEWS)/eq_mf_slow.lib]
set text [read $view]
close $view
set insertion {}
foreach kind {min max} {
  set pattern ${kind}_clock_tree_path
  append pattern {;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
  if {![regexp $pattern $text -> value]} {
    error "partition clock: no ${kind}_clock_tree_path in eq_mf_slow.lib"
  }
  lappend insertion $value
}
set arrivals [lsort -real [lmap pin [all_registers -clock CORE_CLK -clock_pins] {::arrival $pin}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set target [expr {$median - ([lindex $insertion 0] + [lindex $insertion 1]) / 2 - 0.15}]

set partition [$block findInst u_mf]
set clock_pin [$partition findITerm clk]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [::tree_node $target $pin_x $pin_y] best best_distance
if {$best eq ""} {
  error [format "partition clock: no tree node near %.3f ns" $target]
}
set master [[ord::get_db] findMaster sg13g2_buf_8]
set buffer [odb::dbInst_create $block $master partition_clock_buffer]
set net [odb::dbNet_create $block partition_clock]
$net setSigType CLOCK
$clock_pin disconnect
[$buffer findITerm A] connect $best
[$buffer findITerm X] connect $net
$clock_pin connect $net
set outline [$partition getBBox]
set gap [ord::microns_to_dbu 6]
set distances [list [expr {$pin_x - [$outline xMin]}] [expr {[$outline xMax] - $pin_x}] \
  [expr {$pin_y - [$outline yMin]}] [expr {[$outline yMax] - $pin_y}]]
set x [expr {$pin_x - [$master getWidth] / 2}]
set y [expr {$pin_y - [$master getHeight] / 2}]
switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
  0 { set x [expr {[$outline xMin] - $gap - [$master getWidth]}] }
  1 { set x [expr {[$outline xMax] + $gap}] }
  2 { set y [expr {[$outline yMin] - $gap - [$master getHeight]}] }
  3 { set y [expr {[$outline yMax] + $gap}] }
}
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement
puts [format "partition clock: insertion %.3f to %.3f ns, registers' median %.3f ns, fed from %s %.0f um away, pin at %.3f ns" \
  {*}$insertion $median [$best getName] [ord::dbu_to_microns $best_distance] [::arrival [get_pins u_mf/clk]]]

# long leaf nets
# The tree builder legalizes a branch point that falls on the partition to its
# far side. In run 29 clkbuf_7_65_0 then drove receive registers 1.26 mm away,
# whose clock pins saw 1.13 ns of slew at typical. Such a net gets a buffer at
# the centre of its loads, and its driver, now left with the long wire alone,
# is upsized.
set long_net [ord::microns_to_dbu $::env(CLOCK_LONG_NET)]
set strong [[ord::get_db] findMaster sg13g2_buf_16]
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_*core_clk* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set load_terms {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set box [[$iterm getInst] getBBox]
    lappend load_terms $iterm
    lappend loads [get_pins [$iterm getName]]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $loads]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  if {$distance < $long_net} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters
  [[lindex $load_terms 0] getNet] setSigType CLOCK
  $inst swapMaster $strong
  puts [format "long leaf net %s: %d loads %.0f um from %s" [$net getName] [llength $loads] \
    [ord::dbu_to_microns $distance] [$inst getName]]
  incr repeaters
}
if {$repeaters} {
  detailed_placement
  estimate_parasitics -placement
}

repair_timing_helper
source flow/savaii_eq/chains.tcl
::remove_rebuffer_chains 3
detailed_placement
global_connect
