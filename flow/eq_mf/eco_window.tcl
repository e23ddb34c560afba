source $::env(SCRIPTS_DIR)/load.tcl
source flow/eq_mf/eco_netlist.tcl
source flow/eq_mf/eco_frozen.tcl
load_design $::env(ECO_FROZEN_STAGE).odb 5_1_grt.sdc

set block [ord::get_db_block]
set prefix u_window
set module [read_module_netlist $::env(WINDOW_NETLIST) eq_mf_window]
set report [open $::env(REPORTS_DIR)/eco_window.rpt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc frozen_pin {name} {
  set block [ord::get_db_block]
  set cut [string last / $name]
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set pin [string range $name [expr {$cut + 1}] end]
  foreach candidate [list $inst_name [escaped $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  error "eco: no frozen pin $name"
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# nets that carry one signal through plain buffers, the named one first
proc buffer_tree {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    }
  }
  return $nets
}

proc driver_center {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center $driver]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# insertion points
set input_kinds {clock net port pin inverted}
set output_kinds {drive set clear select data}
set points {}
set channel [open $::env(WINDOW_POINTS)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  regsub {#.*$} $line {} line
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 4} {
    error "eco: $::env(WINDOW_POINTS):$number: '$line' is not 'port direction kind target'"
  }
  lassign $line port direction kind target
  if {!($direction eq "in" && $kind in $input_kinds) && !($direction eq "out" && $kind in $output_kinds)} {
    error "eco: $::env(WINDOW_POINTS):$number: no $direction kind $kind"
  }
  lappend points [list $port $direction $kind $target $number]
}
close $channel

set ports [dict get $module ports]
set listed [dict create]
foreach point $points {
  lassign $point port direction kind target number
  if {![dict exists $ports $port]} {
    error "eco: $::env(WINDOW_POINTS):$number: $port is no port of the module"
  }
  if {[dict get $ports $port] ne [dict get {in input out output} $direction]} {
    error "eco: $::env(WINDOW_POINTS):$number: $port is an [dict get $ports $port] of the module"
  }
  if {$direction eq "in" && [dict exists $listed $port]} {
    error "eco: $::env(WINDOW_POINTS):$number: input $port is listed twice"
  }
  dict set listed $port 1
}
dict for {port direction} $ports {
  if {$direction eq "input" && ![dict exists $listed $port]} {
    error "eco: input $port of the module has no insertion point"
  }
  if {$direction eq "output" && ![dict exists $listed $port]} {
    note "eco: output $port is not listed and is read by nothing"
  }
}

# gates at frozen D pins
# set, clear and select become an or2, a nor2b or a mux2 ahead of the pin,
# added to the module between its old net and the pin
set overrides [dict create]
foreach point $points {
  lassign $point port direction kind target number
  if {$kind in {set clear select data}} {
    dict set overrides $target $kind $port
  }
}
set cells [dict get $module cells]
dict for {pin parts} $overrides {
  set name "override_[regsub -all {[^A-Za-z0-9]} $pin _]"
  set old "${name}_old"
  set new "${name}_new"
  dict set ports $old input
  dict set ports $new output
  lappend points [list $old in pin $pin 0] [list $new out drive $pin 0]
  if {[dict exists $parts set]} {
    lappend cells [list sg13g2_or2_1 $name [list A [dict get $parts set] B $old X $new]]
  } elseif {[dict exists $parts clear]} {
    lappend cells [list sg13g2_nor2b_1 $name [list A [dict get $parts clear] B_N $old Y $new]]
  } elseif {[dict exists $parts select] && [dict exists $parts data]} {
    lappend cells [list sg13g2_mux2_1 $name [list A0 $old A1 [dict get $parts data] S [dict get $parts select] X $new]]
  } else {
    error "eco: $pin has [join [dict keys $parts] { and }] but no complete override"
  }
}
set joins {}
foreach point $points {
  if {[lindex $point 2] ni {set clear select data}} {
    lappend joins $point
  }
}
set points $joins

# cells that drive nothing kept
set kept_outputs [lmap point [lsearch -all -inline -index 1 $points out] {lindex $point 0}]
while 1 {
  set read [dict create]
  foreach port $kept_outputs {
    dict set read $port 1
  }
  foreach cell $cells {
    lassign $cell master_name name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name for $name"
    }
    foreach {pin net} $connections {
      if {[$master findMTerm $pin] eq "NULL"} {
        error "eco: $master_name has no pin $pin"
      }
      if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
        dict set read $net 1
      }
    }
  }
  set live {}
  foreach cell $cells {
    lassign $cell master_name name connections
    set master [[ord::get_db] findMaster $master_name]
    set used 0
    foreach {pin net} $connections {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT" && [dict exists $read $net]} {
        set used 1
      }
    }
    if {$used} {
      lappend live $cell
    }
  }
  if {[llength $live] == [llength $cells]} break
  note "eco: [expr {[llength $cells] - [llength $live]}] module cells drive nothing that is kept and are dropped"
  set cells $live
}
dict set module cells $cells

set frozen [frozen_state $block]

# free sites
remove_fillers

# routing layers as in the repair stages
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# frozen cells and nets
set frozen_names [dict create]
foreach inst [$block getInsts] {
  dict set frozen_names [$inst getName] 1
}
# the repair passes after this stage keep these cells' masters and places
# (flow/eco_keep.tcl)
set stream [open $::env(RESULTS_DIR)/frozen_cells.txt w]
puts $stream [join [lsort [dict keys $frozen_names]] \n]
close $stream
set frozen_nets [dict create]
foreach net [$block getNets] {
  dict set frozen_nets [$net getName] 1
}

# targets
# every target is resolved before anything changes, because an old D net is
# read from the frozen connection
proc buffer_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set inputs [dict create]
set outputs [dict create]
set inverters {}
set port_buffers {}
set clock_port ""
foreach point $points {
  lassign $point port direction kind target number
  switch $kind {
    clock {
      set clock_port $port
      set bterm [$block findBTerm $target]
      if {$bterm eq "NULL"} {
        error "eco: no clock port $target"
      }
      dict set inputs $port [$bterm getNet]
    }
    net {
      dict set inputs $port [buffer_root [[frozen_pin $target] getNet]]
    }
    port {
      set bterm [$block findBTerm $target]
      if {$bterm eq "NULL"} {
        error "eco: no port $target"
      }
      set net [$bterm getNet]
      set buffered 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm X] getNet]
          set buffered 1
          break
        }
      }
      # hold repair put a delay cell in place of some port buffers, so the new
      # logic gets a port buffer of its own there
      if {!$buffered} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "$prefix.port_buffer_[regsub -all {[^A-Za-z0-9]} $port _]"]
        set output [odb::dbNet_create $block "$prefix.[escaped $port]_buffered"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        lappend port_buffers $buffer $bterm
        set net $output
      }
      dict set inputs $port $net
    }
    pin {
      dict set inputs $port [[frozen_pin $target] getNet]
    }
    inverted {
      set source [[frozen_pin $target] getNet]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] "$prefix.[regsub -all {[^A-Za-z0-9]} $port _]_inverter"]
      set output [odb::dbNet_create $block "$prefix.[escaped $port]_inverted"]
      [$inverter findITerm A] connect $source
      [$inverter findITerm Y] connect $output
      $inverter setLocation {*}[[[frozen_pin $target] getInst] getLocation]
      lappend inverters $inverter
      dict set inputs $port $output
    }
    drive {
      set iterm [frozen_pin $target]
      if {![$iterm isInputSignal]} {
        error "eco: $target is no input pin"
      }
      dict lappend outputs $port $iterm
    }
  }
}
if {$clock_port eq ""} {
  error "eco: no input of the module is listed as clock"
}

# frozen cells stay where they are
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}

# new cells and nets
set touched [dict create]
set nets [dict create]
proc module_net {name} {
  global nets prefix inputs
  if {[dict exists $inputs $name]} {
    return [dict get $inputs $name]
  }
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create [ord::get_db_block] "$prefix.[escaped $name]"]
  }
  return [dict get $nets $name]
}

# an input that is buffered further on joins the nearest net of its buffer
# tree once its cell is placed, and the clock joins only at new leaf buffers
set trees [dict create]
dict for {port net} $inputs {
  dict set trees $port [buffer_tree $net]
}

set created {}
set flops {}
set tree_pins [dict create]
set connected [dict create]
foreach cell [dict get $module cells] {
  lassign $cell master_name name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master "$prefix.[escaped $name]"]
  lappend created $inst
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    dict lappend connected $inst $net_name
    if {[dict exists $inputs $net_name] && [$iterm isInputSignal] && ([llength [dict get $trees $net_name]] > 1 || $pin eq "CLK")} {
      dict lappend tree_pins $net_name $iterm
      continue
    }
    $iterm connect [module_net $net_name]
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
note "eco: [llength $created] module cells, [llength $flops] of them scan flops, [dict size $nets] new nets"

# outputs to frozen pins
dict for {port pins} $outputs {
  set net [module_net $port]
  foreach iterm $pins {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# placement targets
# each new cell goes to the mean of the frozen pins and new cells on its nets,
# by repeated averaging. Nets of more than six loads are left out, so the
# gates stay between the macro pins and the capture registers while the
# enable registers stay with the compare, and the long enable nets start at a
# register with a whole cycle to spare.
set port_anchors [dict create]
dict for {port tree} $trees {
  set seen {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {![string match "$prefix.*" [[$iterm getInst] getName]]} {
        lappend seen [center $iterm]
      }
    }
  }
  if {[llength $seen] <= 16} {
    dict set port_anchors $port $seen
  }
}

set anchors [dict create]
set neighbours [dict create]
foreach inst $created {
  dict set anchors $inst {}
  dict set neighbours $inst {}
  foreach net_name [lsort -unique [dict get $connected $inst]] {
    if {[dict exists $inputs $net_name]} {
      if {[dict exists $port_anchors $net_name]} {
        dict set anchors $inst [concat [dict get $anchors $inst] [dict get $port_anchors $net_name]]
      }
      continue
    }
    set net [module_net $net_name]
    if {[loads $net] > 6} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[string match "$prefix.*" [$other_inst getName]]} {
        dict lappend neighbours $inst $other_inst
      } else {
        dict lappend anchors $inst [center $other]
      }
    }
  }
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set fixed [concat {*}[dict values $anchors]]
if {![llength $fixed]} {
  error "eco: the module touches no frozen pin"
}
set middle [mean $fixed]
set position [dict create]
foreach inst $created {
  dict set position $inst [expr {[llength [dict get $anchors $inst]] ? [mean [dict get $anchors $inst]] : $middle}]
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $created {
    set around [dict get $anchors $inst]
    foreach other [dict get $neighbours $inst] {
      lappend around [dict get $position $other]
    }
    dict set next $inst [expr {[llength $around] ? [mean $around] : [dict get $position $inst]}]
  }
  set position $next
}
# free space
# The core is cut into 20 um bins, and new cells may fill a bin up to 60% of
# its row area, counting frozen cells, fences and blockages as taken. With 70%
# of the free area allowed in the crowded band under TAP1, the router detoured
# the compare's nets round the crowd and the enables missed setup by 5.2 ns. A
# new cell goes into the nearest bin with room on its own side of every macro,
# so the legalizer never pushes cells across a macro.
set bin [ord::microns_to_dbu 20]
set core [$block getCoreArea]
set free [dict create]
set rows [dict create]
proc cover {box sign {table free}} {
  global bin core
  upvar #0 $table free
  set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set last_column [expr {([$box xMax] - 1 - [$core xMin]) / $bin}]
  set first_row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set last_row [expr {([$box yMax] - 1 - [$core yMin]) / $bin}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set x0 [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
    set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set y0 [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
      set y1 [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
      if {$x1 > $x0 && $y1 > $y0} {
        dict incr free [list $column $row] [expr {$sign * ($x1 - $x0) * ($y1 - $y0) / 1000}]
      }
    }
  }
}
foreach row [$block getRows] {
  cover [$row getBBox] 1
  cover [$row getBBox] 1 rows
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock] || [string match "$prefix.*" [$inst getName]]} continue
  cover [$inst getBBox] -1
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    cover $box -1
  }
}
foreach blockage [$block getBlockages] {
  cover [$blockage getBBox] -1
}
dict for {key area} $free {
  dict set free $key [expr {max(0, $area - [dict get $rows $key] * 4 / 10)}]
}

proc room {x0 y0 x1 y1} {
  global bin core free
  set total 0
  dict for {key area} $free {
    lassign $key column row
    set x [expr {[$core xMin] + $column * $bin}]
    set y [expr {[$core yMin] + $row * $bin}]
    if {$x >= $x0 && $x + $bin <= $x1 && $y >= $y0 && $y + $bin <= $y1} {
      incr total $area
    }
  }
  return $total
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc claim {point width height} {
  global bin core free
  lassign $point x y
  set area [expr {$width * $height / 1000}]
  set best ""
  dict for {key room} $free {
    if {$room < $area} continue
    lassign $key column row
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $row * $bin}]
    set inside_x [expr {min(max($x, $x0), $x0 + $bin - $width)}]
    set inside_y [expr {min(max($y, $y0), $y0 + $bin - $height)}]
    set crossed 0
    foreach box $::macro_boxes {
      if {$inside_x + $width > [$box xMin] && $inside_x < [$box xMax] && min($y, $inside_y) < [$box yMin] && max($y, $inside_y) > [$box yMax]} {
        set crossed 1
      }
    }
    if {$crossed} continue
    set cost [expr {2 * abs($inside_x - $x) + 3 * abs($inside_y - $y)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $key $cost $inside_x $inside_y]
    }
  }
  if {$best eq ""} {
    error "eco: no free space left for a [ord::dbu_to_microns $width] um cell"
  }
  lassign $best key cost inside_x inside_y
  dict incr free $key [expr {-$area}]
  return [list [expr {int($inside_x)}] [expr {int($inside_y)}]]
}

# compare and slave cluster
# Averaging spreads a chain of cells evenly between its ends, which would
# stretch the compare from the slot registers to the register slave with a
# long wire at every gate. The largest group of cells joined by narrow nets is
# therefore drawn to a span of 150 um around its centre, and a centre inside
# a fence moves 40 um past the fence's edge on the side with more free space.
# The read-data gates and the D-pin gates keep their targets beside the
# frozen pins.
set group_of [dict create]
set groups {}
foreach inst $created {
  if {[dict exists $group_of $inst]} continue
  set members [list $inst]
  dict set group_of $inst 1
  for {set index 0} {$index < [llength $members]} {incr index} {
    foreach other [dict get $neighbours [lindex $members $index]] {
      if {![dict exists $group_of $other]} {
        dict set group_of $other 1
        lappend members $other
      }
    }
  }
  lappend groups $members
}
set largest [lindex [lsort -integer -decreasing -index 1 [lmap members $groups {list $members [llength $members]}]] 0 0]
# the cone from each input port to its first register keeps its targets too,
# because it has only what the port budget leaves of the cycle
set readers [dict create]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend readers [[$iterm getNet] getName] $inst
    }
  }
}
set port_cone [dict create]
set work {}
foreach point $points {
  set port [lindex $point 0]
  if {[lindex $point 2] ne "port"} continue
  set net [dict get $inputs $port]
  if {[dict exists $readers [$net getName]]} {
    lappend work {*}[dict get $readers [$net getName]]
  }
  if {[dict exists $tree_pins $port]} {
    lappend work {*}[lmap iterm [dict get $tree_pins $port] {$iterm getInst}]
  }
}
while {[llength $work]} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $port_cone $inst] || [$inst findITerm SCD] ne "NULL"} continue
  dict set port_cone $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $readers [$net getName]]} {
      lappend work {*}[dict get $readers [$net getName]]
    }
  }
}

set cluster {}
foreach inst $largest {
  if {[llength [dict get $anchors $inst]] < 2 && ![dict exists $port_cone $inst]} {
    lappend cluster $inst
  }
}
if {[llength $cluster]} {
  lassign [mean [lmap inst $cluster {dict get $position $inst}]] center_x center_y
  set margin [ord::microns_to_dbu 40]
  set half [ord::microns_to_dbu 75]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$center_x < [$box xMin] || $center_x > [$box xMax] || $center_y < [$box yMin] || $center_y > [$box yMax]} continue
      set below [room [expr {$center_x - $half}] [expr {[$box yMin] - 2 * $margin}] [expr {$center_x + $half}] [$box yMin]]
      set above [room [expr {$center_x - $half}] [$box yMax] [expr {$center_x + $half}] [expr {[$box yMax] + 2 * $margin}]]
      set center_y [expr {$below >= $above ? [$box yMin] - $margin : [$box yMax] + $margin}]
      note [format "eco: cluster moved out of fence %s to the side with more room (%.0f against %.0f um2)" [$region getName] \
        [expr {max($below, $above) / 1000.0}] [expr {min($below, $above) / 1000.0}]]
    }
  }
  set reach 1
  foreach inst $cluster {
    lassign [dict get $position $inst] x y
    set reach [expr {max($reach, abs($x - $center_x), abs($y - $center_y))}]
  }
  set scale [expr {min(1.0, [ord::microns_to_dbu 75] / double($reach))}]
  foreach inst $cluster {
    lassign [dict get $position $inst] x y
    dict set position $inst [list [expr {int($center_x + $scale * ($x - $center_x))}] [expr {int($center_y + $scale * ($y - $center_y))}]]
  }
  note [format "eco: %d cells drawn to %.1f, %.1f um by a factor of %.2f" [llength $cluster] \
    [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y] $scale]
}

# cells tied to frozen pins first
set order [lsort -integer -decreasing -index 1 [lmap inst $created {list $inst [llength [dict get $anchors $inst]]}]]
foreach item $order {
  set inst [lindex $item 0]
  set master [$inst getMaster]
  lassign [dict get $position $inst] x y
  set spot [claim [list [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]] [$master getWidth] [$master getHeight]]
  dict set position $inst [list [expr {[lindex $spot 0] + [$master getWidth] / 2}] [expr {[lindex $spot 1] + [$master getHeight] / 2}]]
  $inst setLocation {*}$spot
  $inst setPlacementStatus PLACED
}
foreach inverter $inverters {
  set master [$inverter getMaster]
  $inverter setLocation {*}[claim [$inverter getLocation] [$master getWidth] [$master getHeight]]
  $inverter setPlacementStatus PLACED
  lappend created $inverter
  set net [[$inverter findITerm A] getNet]
  dict set touched [$net getName] $net
}
note "eco: [llength $inverters] inverters for frozen registers whose true output has no net"

# enable buffers
# Each lane's enable reaches 12 read-data gates at the macro's pin edge, over
# the fanout limit of 8, and the register alone cannot drive that wire within
# its 0.3 pF limit. Two sg13g2_buf_2 beside the register take six gates each,
# split along the pin edge.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set enable_buffers 0
foreach inst $created {
  if {![regexp {window_enable\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
  set net [[$inst findITerm Q] getNet]
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_and2_1"} {
      lappend gates [list $iterm [lindex [center $iterm] 0]]
    }
  }
  if {[llength $gates] <= 6} continue
  set gates [lmap item [lsort -integer -index 1 $gates] {lindex $item 0}]
  set half [expr {([llength $gates] + 1) / 2}]
  foreach part [list [lrange $gates 0 [expr {$half - 1}]] [lrange $gates $half end]] side {0 1} {
    set buffer [odb::dbInst_create $block $buffer_master "$prefix.enable_buffer_${lane}_$side"]
    set output [odb::dbNet_create $block "$prefix.window_enable_${lane}_$side"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation {*}[claim [$inst getLocation] [$buffer_master getWidth] [$buffer_master getHeight]]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    incr enable_buffers
  }
}
note "eco: $enable_buffers enable buffers"

foreach {buffer bterm} $port_buffers {
  set box [$bterm getBBox]
  set master [$buffer getMaster]
  $buffer setLocation {*}[claim [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] [$master getWidth] [$master getHeight]]
  $buffer setPlacementStatus PLACED
  lappend created $buffer
  set net [[$buffer findITerm A] getNet]
  dict set touched [$net getName] $net
}
note "eco: [expr {[llength $port_buffers] / 2}] port buffers for ports whose buffer became a hold delay cell"

# legalization
detailed_placement
set moved 0
foreach inst $created {
  if {[dict exists $position $inst]} {
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, [distance [list $x $y] [dict get $position $inst]])}]
  }
}
note [format "eco: %d cells placed, largest move from the target %.1f um" [llength $created] [ord::dbu_to_microns $moved]]

# clock
# The new registers get leaf buffers of their own, because the tree's leaves
# are filled up to the fanout limit of 8. The buffers hang on tree nodes at the
# depth of the node above the tap capture registers' leaves, which keeps the
# new registers' insertion in the capture registers' range.
set fanout_limit 8
set depth [dict create]
set leaves {}
foreach net [buffer_tree [dict get $inputs $clock_port]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    dict set depth $net 0
  } else {
    dict set depth $net [expr {[dict get $depth [[[$driver getInst] findITerm A] getNet]] + 1}]
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] findMTerm D] eq "NULL"} {
      set sinks -1
      break
    }
    incr sinks
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
}
note "eco: [llength $leaves] register leaf nets under [[dict get $inputs $clock_port] getName]"

set capture_leaf [[[frozen_pin {tap_capture[0]$_DFF_PN0_/CLK}] getNet] getFirstOutput]
set leaf_master [[$capture_leaf getInst] getMaster]
set capture_node [[[$capture_leaf getInst] findITerm A] getNet]
set node_depth [dict get $depth $capture_node]
set orphans [lmap iterm [dict get $tree_pins $clock_port] {$iterm getInst}]
set clock_nets [dict create]

# nearest-neighbour order, from the cell nearest the origin
proc path_order {insts} {
  set path {}
  set here {0 0}
  while {[llength $insts]} {
    set best [lindex [lsort -integer -index 1 [lmap inst $insts {list $inst [distance $here [center [$inst findITerm CLK]]]}]] 0 0]
    lappend path $best
    set here [center [$best findITerm CLK]]
    set insts [lsearch -all -inline -not -exact $insts $best]
  }
  return $path
}

# groups of at most eight registers within 150 um, in path order, each with
# a leaf buffer at its centre on the nearest node of that depth with room
set span [ord::microns_to_dbu 150]
set groups {}
foreach inst [path_order $orphans] {
  set group [lindex $groups end]
  if {![llength $group] || [llength $group] >= $fanout_limit || [distance [center [[lindex $group 0] findITerm CLK]] [center [$inst findITerm CLK]]] > $span} {
    lappend groups [list $inst]
  } else {
    lset groups end [concat $group [list $inst]]
  }
}
set leaf_count 0
foreach group $groups {
  set middle [mean [lmap inst $group {center [$inst findITerm CLK]}]]
  set node ""
  dict for {net level} $depth {
    if {$level != $node_depth || $net in $leaves || [loads $net] >= $fanout_limit} continue
    if {$node eq "" || [distance $middle [driver_center $net]] < [distance $middle [driver_center $node]]} {
      set node $net
    }
  }
  if {$node eq ""} {
    error "eco: no clock tree node at depth $node_depth with room for a leaf buffer"
  }
  set buffer [odb::dbInst_create $block $leaf_master "$prefix.clkbuf_leaf_$leaf_count"]
  set leaf [odb::dbNet_create $block "$prefix.clknet_leaf_$leaf_count"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $node
  [$buffer findITerm X] connect $leaf
  $buffer setLocation {*}[claim $middle [$leaf_master getWidth] [$leaf_master getHeight]]
  $buffer setPlacementStatus PLACED
  lappend created $buffer
  dict set touched [$node getName] $node
  foreach inst $group {
    [$inst findITerm CLK] connect $leaf
  }
  dict set clock_nets [$leaf getName] [lmap inst $group {$inst getName}]
  note [format "eco: leaf buffer %s on %s, %.1f um from its registers' centre" [$buffer getName] [$node getName] [ord::dbu_to_microns [distance $middle [driver_center $node]]]]
  incr leaf_count
}
dict for {name sinks} $clock_nets {
  note "eco: clock $name takes [llength $sinks] new registers: [join $sinks { }]"
}
note "eco: $leaf_count new leaf buffers ([$leaf_master getName]) at the depth of [$capture_node getName] ($node_depth buffers)"

# reset, scan enable and buffered inputs
proc join_tree {pins root} {
  global fanout_limit touched
  set trees [buffer_tree $root]
  foreach iterm $pins {
    set here [center $iterm]
    set best ""
    foreach net $trees {
      if {[loads $net] >= $fanout_limit} continue
      set gap [distance $here [driver_center $net]]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
    set net [expr {$best eq "" ? $root : [lindex $best 0]}]
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}
dict for {port pins} $tree_pins {
  if {$port eq $clock_port} continue
  join_tree $pins [dict get $inputs $port]
}
set scan_enable [[$block findBTerm scan_en] getNet]
join_tree [lmap inst $flops {$inst findITerm SCE}] $scan_enable

# leaf buffers
foreach inst $created {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match "$prefix.clkbuf_leaf_*" [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose -report_file $::env(REPORTS_DIR)/eco_window_placement.rpt
foreach inst [concat $kept $created] {
  $inst setPlacementStatus PLACED
}

# scan
# the new flops, in one nearest-neighbour path, are cut into one piece for each
# chain, so every chain grows by three or four registers as the integration
# notes give. The closest pair of piece and chain is joined first, and the
# piece goes in ahead of that chain's nearest frozen register.
set rows {}
set channel [open $::env(RESULTS_DIR)/frozen_scan_chains.tsv]
while {[gets $channel line] >= 0} {
  lappend rows [split $line \t]
}
close $channel
set chains [lsort -unique [lmap row $rows {lindex $row 0}]]

set path [path_order $flops]
set pieces {}
set start 0
for {set part 0} {$part < [llength $chains]} {incr part} {
  set size [expr {[llength $path] / [llength $chains] + ($part < [llength $path] % [llength $chains])}]
  lappend pieces [lrange $path $start [expr {$start + $size - 1}]]
  incr start $size
}

set choices {}
foreach piece $pieces {
  set here [mean [lmap inst $piece {center [$inst findITerm CLK]}]]
  set nearest [dict create]
  foreach row $rows {
    lassign $row chain kind name edge root
    if {$kind ne "flop" || $edge ne "rise"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: chain register $name is not in the frozen database"
    }
    set gap [distance $here [center [$inst findITerm CLK]]]
    if {![dict exists $nearest $chain] || $gap < [lindex [dict get $nearest $chain] 1]} {
      dict set nearest $chain [list $inst $gap $root]
    }
  }
  dict for {chain found} $nearest {
    lappend choices [list $piece $chain {*}$found]
  }
}

set inserted [dict create]
set done_pieces {}
set done_chains {}
foreach choice [lsort -integer -index 3 $choices] {
  lassign $choice piece chain next gap root
  if {$piece in $done_pieces || $chain in $done_chains} continue
  lappend done_pieces $piece
  lappend done_chains $chain
  set input [$next findITerm SCD]
  set source [$input getNet]
  dict set touched [$source getName] $source
  foreach inst $piece {
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_Q"]
      [$inst findITerm Q] connect $source
    }
  }
  $input disconnect
  $input connect $source
  dict set touched [$source getName] $source
  dict set inserted [$next getName] [lmap inst $piece {list $chain flop [$inst getName] rise $root}]
  note [format "eco: chain %s takes %d flops ahead of %s, %.1f um from their centre" $chain [llength $piece] [$next getName] [ord::dbu_to_microns $gap]]
}
if {[llength $done_pieces] != [llength $pieces]} {
  error "eco: [llength $pieces] pieces of the new flops for [llength $chains] chains"
}

set channel [open $::env(RESULTS_DIR)/scan_chains.tsv w]
foreach row $rows {
  set name [lindex $row 2]
  if {[dict exists $inserted $name]} {
    foreach added [dict get $inserted $name] {
      puts $channel [join $added \t]
    }
  }
  puts $channel [join $row \t]
}
close $channel

# setup of the new logic
# The routed setup repair only sizes cells, so the new logic is repaired here
# on placement estimates, with frozen cells and every net without a new cell
# held as dont_touch. Fanout and slew are left to the routed repair, since
# repair_design stops on a net whose loads are all dont_touch.
source flow/wire_rc.tcl
set_propagated_clock [all_clocks]
foreach inst $kept {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $frozen_names [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {!$new} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
note [format "eco: before repair, setup wns %.3f ns, %d endpoints failing" [worst_slack -max] [sta::endpoint_violation_count max]]
set before [llength [$block getInsts]]
# A buffer that the repair puts ahead of some of a net's loads stops it with
# RSZ-3006 when one of those loads is a frozen cell (held dont_touch); this
# happened on the padded clock tree's database (run 49, net frame_start into
# port_row[3]'s scan input). The repair then goes on with the moves that leave
# the loads where they are, and says so.
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning} message]} {
  note "eco: repair stopped: $message; again with unbuffer, sizeup"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -sequence "unbuffer,sizeup"
}
detailed_placement
check_placement -verbose -report_file $::env(REPORTS_DIR)/eco_window_placement.rpt
foreach inst $kept {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net $held {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
note [format "eco: after repair, setup wns %.3f ns, %d endpoints failing, %d buffers added" [worst_slack -max] [sta::endpoint_violation_count max] [expr {[llength [$block getInsts]] - $before}]]

# every net of a new cell counts as touched, since repair may buffer a
# frozen net
foreach inst [$block getInsts] {
  if {[dict exists $frozen_names [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# routing
# placement and repair may already have dropped the wires of some of these
# nets, so the count is of touched frozen nets, wired or not
global_connect
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[dict exists $frozen_nets $name]} {
    incr rerouted
  }
}
note "eco: $rerouted frozen nets rerouted, [llength $created] cells added"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_window_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets"
}

# outline, pins, macros and grid
set differences [frozen_differences $frozen [frozen_state $block]]
if {[llength $differences]} {
  foreach line $differences {
    note $line
  }
  error "eco: the frozen outline, pins, macros or grid changed"
}
note "eco: outline, pins, macros and grid as in the frozen database"
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
