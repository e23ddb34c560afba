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
proc ::tree_node {target x y {exclude {}}} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_*core_clk* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 7 || [$net getName] in $exclude} continue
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

# the net of a branch buffer (no leaf) in CORE_CLK's register tree, with a free
# load, within a distance of a point, whose arrival is nearest to a time: a trunk's long wire
# then stays as long as it was, and its registers move by the difference in
# arrival between the nodes
proc ::trunk_node {desired x y reach exclude} {
  set best ""
  set best_error 0
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_[0-9]+_[0-9]+_[0-9]+_core_clk_regs$} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 7 || [$net getName] in $exclude} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $reach} continue
    set error [expr {abs([::arrival [get_pins [$inst getName]/X]] - $desired)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_distance $distance
    }
  }
  return [list $best $best_distance $best_error]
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
# insertion. The minimum is the SRAM clock pins', which lead the registers by
# design; the partition's latency padding lifts its registers to the latest
# one's insertion, so the maximum is the registers' figure. Run 50, tapped by
# the mean of the two, put them at 2.01 to 2.31 ns behind the pin at slow
# against a view of 0.993 to 2.189 ns, 0.45 ns behind the chip's registers;
# the chip ECO then missed hold by 0.023 ns at fast into u_mf/reg_addr[1],
# whose budget takes input data no earlier than the partition's mean
# register arrival.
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
set target [expr {$median - [lindex $insertion 1] - 0.15}]
# With the padding the partition's insertion (2.189 ns in run 50) is more
# than the chip's tree takes from its first node to the median register
# (0.898 and 2.948 ns at run 50's tree stage), so no node leads by it; the
# pin is then fed from a node within 0.05 ns of the earliest one that has a
# free load, the nearest such to the pin.
set earliest ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_*core_clk* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 7} continue
  set arrival [::arrival [get_pins [$inst getName]/X]]
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
}
if {$earliest eq ""} {
  error "partition clock: no tree node with a free load"
}
if {$target < $earliest} {
  puts [format "partition clock: %.3f ns wanted, earliest tree node %.3f ns" $target $earliest]
  set target $earliest
}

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
# the centre of its loads, and its driver, now left with the long wire, is
# upsized.
# With CLOCK_TRUNKS set, only the loads that lie more than half of
# CLOCK_LONG_NET from the driver move to the buffer, and near loads stay: in
# runs 35, 38 and 43 the buffer took all loads of clkbuf_7_74_0, and a leaf
# buffer 100 um from that driver was fed back from the buffer 1.1 mm west,
# which clocked error_fb_shift[3] and capture_code[29] 1.2 ns after the median
# register at slow.
set trunks_on [expr {[info exists ::env(CLOCK_TRUNKS)] && $::env(CLOCK_TRUNKS)}]
set long_net [ord::microns_to_dbu $::env(CLOCK_LONG_NET)]
set strong [[ord::get_db] findMaster sg13g2_buf_16]
set repeaters 0
set repeater_insts {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*core_clk* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set box [$inst getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set load_box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set load_box [$iterm getBBox]
    }
    set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    set y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
    if {$trunks_on && abs($x - $driver_x) + abs($y - $driver_y) < $long_net / 2} continue

    # loads in groups, each within half of CLOCK_LONG_NET of its first load
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) < $long_net / 2} {
        lset groups $index 1 end+1 [list $iterm $x $y]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $x $y] [list [list $iterm $x $y]]]
    }
  }

  # a buffer at the centre of each far group
  # In run 62 the tree builder gave one leaf the DFE history gate, the receive
  # clock mux and CAP's SRAM, over 2 mm apart, and a single buffer at their
  # centre clocked the history registers 0.9 ns later at global route than at
  # placement, which the global route's hold repair met with about 1,500 delay
  # cells, most of them in the DFE.
  set grouped_repeaters 0
  foreach group $groups {
    set members [lindex $group 1]
    set load_terms [lmap member $members {lindex $member 0}]
    set loads [lmap iterm $load_terms {get_pins [$iterm getName]}]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $long_net} continue
    set name clock_repeater_$repeaters
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name clock_repeater_net_$repeaters
    [[lindex $load_terms 0] getNet] setSigType CLOCK
    lappend repeater_insts [[lindex $load_terms 0] getNet]
    puts [format "long leaf net %s: %d loads %.0f um from %s" [$net getName] [llength $loads] \
      [ord::dbu_to_microns $distance] [$inst getName]]
    incr repeaters
    incr grouped_repeaters
  }
  if {$grouped_repeaters} {
    $inst swapMaster $strong
  }
}
if {$repeaters} {
  detailed_placement
  estimate_parasitics -placement
}

# regional trunks (CLOCK_TRUNKS, trial runs 44 and 58; not in the chip's default flow)
if {$trunks_on} {
# Repeaters' registers lie behind the long wire, later than the median register
# by its delay (the receive unit's by 0.6 to 1.0 ns at this stage in run 35).
# Each group of late repeaters within CLOCK_TRUNK_RADIUS of one another, eight
# at most for the kit's fanout limit (trial run 44 put 11 on one trunk), gets a
# trunk buffer at their centre, which drives them over short wires and takes
# its own input, over the one long wire, from a branch node of the register
# tree that leads by their lateness. Each node feeds one trunk at most: in a
# first version of trial run 44, nodes that drove several long wires clocked
# their own registers 0.3 ns later.
set arrivals [lsort -real [lmap pin [all_registers -clock CORE_CLK -clock_pins] {::arrival $pin}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
proc ::late_of {net median} {
  set registers [lmap pin [::clock_sinks $net] {::arrival $pin}]
  if {![llength $registers]} { return 0 }
  return [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $median}]
}
set late_repeaters {}
foreach repeater_net $repeater_insts {
  set late [::late_of $repeater_net $median]
  if {$late <= $::env(CLOCK_LATE_LIMIT)} continue
  set repeater [[$repeater_net getFirstOutput] getInst]
  set box [$repeater getBBox]
  lappend late_repeaters [list $repeater $late [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set radius [ord::microns_to_dbu $::env(CLOCK_TRUNK_RADIUS)]
set groups {}
foreach entry [lsort -real -decreasing -index 1 $late_repeaters] {
  lassign $entry repeater late x y
  set placed 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex [lindex $groups $i] 0] - - seed_x seed_y
    if {[llength [lindex $groups $i]] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
      lset groups $i [concat [lindex $groups $i] [list $entry]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $entry]
  }
}
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunks {}
set index 0
foreach group $groups {
  set xs [lmap entry $group {lindex $entry 2}]
  set ys [lmap entry $group {lindex $entry 3}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set trunk [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  set trunk_net [odb::dbNet_create $block clock_trunk_net_$index]
  $trunk_net setSigType CLOCK
  [$trunk findITerm X] connect $trunk_net
  set first_input ""
  foreach entry $group {
    set input [[lindex $entry 0] findITerm A]
    set old [$input getNet]
    if {$first_input eq ""} {
      set first_input $old
    }
    $input disconnect
    $input connect $trunk_net
    if {[llength [$old getITerms]] == 1 && $old ne $first_input} {
      set driver [[$old getFirstOutput] getInst]
      puts "clock trunk $index: [$driver getName] left without load, removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  [$trunk findITerm A] connect $first_input
  $trunk setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  $trunk setPlacementStatus PLACED
  lappend trunks [list $trunk $first_input [llength $group]]
  incr index
}
if {[llength $trunks]} {
  detailed_placement
  estimate_parasitics -placement
}
# Each trunk's long wire is driven by a tap buffer beside its tree node, so
# that the node sees one short load: in a first version of trial run 44 a trunk
# hung on a leaf of the macro tree put 0.7 pF on it and FB2's clock pin at
# 3.7 ns of slew (global route, -2.11 ns of setup).
# The first move is predicted from the trunk's place before it, the second
# corrects it with the new wire in the estimate.
set used {}
set taps {}
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach pass {1 2} {
foreach entry $trunks {
  lassign $entry trunk first_input count
  set trunk_net [[$trunk findITerm X] getNet]
  set late [::late_of $trunk_net $median]
  if {$pass > 1 && abs($late) <= $::env(CLOCK_LATE_LIMIT) / 2} continue
  set box [$trunk getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[dict exists $taps [$trunk getName]]} {
    set tap [dict get $taps [$trunk getName]]
    set current [[$tap findITerm A] getNet]
  } else {
    set tap ""
    set current [[$trunk findITerm A] getNet]
  }
  set current_driver [[$current getFirstOutput] getInst]
  set driver_box [$current_driver getBBox]
  set wire [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
  set target [expr {[::arrival [get_pins [$current_driver getName]/X]] - $late}]
  lassign [::trunk_node $target $x $y [expr {$wire + [ord::microns_to_dbu 200]}] [concat $used [list [$current getName]]]] node distance error
  if {$node ne "" && $error >= abs($late)} {
    continue
  }
  if {$node eq ""} {
    puts [format "clock trunk %s: %d repeaters, registers %.2f ns late, no tree node for %.3f ns" [$trunk getName] $count $late $target]
    continue
  }
  if {$tap eq ""} {
    set tap [odb::dbInst_create $block $tap_master [$trunk getName]_tap]
    set tap_net [odb::dbNet_create $block [$trunk getName]_tap_net]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    set input [$trunk findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $tap_net
    dict set taps [$trunk getName] $tap
  } else {
    set old $current
    [$tap findITerm A] disconnect
  }
  [$tap findITerm A] connect $node
  set node_box [[[$node getFirstOutput] getInst] getBBox]
  $tap setLocation [$node_box xMin] [$node_box yMax]
  $tap setPlacementStatus PLACED
  lappend used [$node getName]
  puts [format "clock trunk %s, pass %d: %d repeaters, registers %.2f ns late, tap on %s %.0f um away, was %.0f um" \
    [$trunk getName] $pass $count $late [$node getName] [ord::dbu_to_microns $distance] [ord::dbu_to_microns $wire]]
  if {[llength [$old getITerms]] == 1} {
    set driver [[$old getFirstOutput] getInst]
    puts "clock trunk [$trunk getName]: [$driver getName] left without load, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  }
}
if {[llength $trunks]} {
  detailed_placement
  estimate_parasitics -placement
}
set arrivals [lsort -real [lmap pin [all_registers -clock CORE_CLK -clock_pins] {::arrival $pin}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# gated branches once more, against the median of the finished tree: a gate
# moved in the first pass chose its node against the median before the
# partition's buffer and the trunks moved it
set moved 0
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set late [::late_of [[$gate findITerm GCLK] getNet] $median]
  if {$late > -$::env(GATE_EARLY_LIMIT)} continue
  set clock [$gate findITerm CLK]
  set target [expr {[::arrival [get_pins [$gate getName]/CLK]] - $late}]
  set box [$gate getBBox]
  lassign [::tree_node $target [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] net distance
  if {$net eq "" || $net eq [$clock getNet]} continue
  $clock disconnect
  $clock connect $net
  incr moved
  puts [format "clock gate %s, again: registers %.2f ns early, clock taken from %s %.0f um away" \
    [$gate getName] [expr {-$late}] [$net getName] [ord::dbu_to_microns $distance]]
}
if {$moved} {
  estimate_parasitics -placement
}
}

# clock latency padding (CLOCK_BALANCE, off in the default flow), last, on
# the finished tree, with the sinks and target of
# flow/savaii_eq/balance_sinks.tcl
if {$::env(CLOCK_BALANCE)} {
  source flow/clock_balance.tcl
  source flow/savaii_eq/balance_sinks.tcl
  set ::balance_extra_sinks [::chip_balance_sinks CORE_CLK]
  set ::balance_target_file $::env(RESULTS_DIR)/clock_balance_tree_target.txt
  ::chip_balance_target CORE_CLK $::balance_target_file
  puts "clock balance: [::balance_clock CORE_CLK] buffers added"
}

repair_timing_helper
source flow/savaii_eq/chains.tcl
::remove_rebuffer_chains 3
detailed_placement
global_connect
