set block_name $::env(DESIGN_NAME)
set target_utilization 52.0
set keep_out_side 250.0
set top_signal_layer Metal5
set channel_min 120.0
set failures 0

proc check {what ok detail} {
  puts [format "%-4s %-34s %s" [expr {$ok ? "ok" : "FAIL"}] $what $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc result {name} {
  return [expr {[file pathtype $name] eq "absolute" ? $name : "$::env(RESULTS_DIR)/$name"}]
}

# cells and macros over the core, less the keep-out where the chip has one; the
# partition counts by what its database at the given stage holds, and filler
# cells count as empty core
proc content {block stage} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "eq_mf"} {
      set area [expr {$area + [content [[[odb::read_db [odb::dbDatabase_create] $::env(EQ_MF_VIEWS)/$stage.odb] getChip] getBlock] $stage]}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master isBlock] || [$master isCore]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc utilization {block keep_out stage} {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $keep_out ** 2}]
  return [expr {100.0 * [content $block $stage] / $core_area}]
}

# the edge of a macro that its signal pins lie on
proc pin_edge {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$term getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$y_spread < $x_spread} {
    set y [tcl::mathfunc::min {*}$ys]
    return [expr {$y - [$box yMin] < [$box yMax] - $y ? "S" : "N"}]
  }
  set x [tcl::mathfunc::min {*}$xs]
  return [expr {$x - [$box xMin] < [$box xMax] - $x ? "W" : "E"}]
}

proc macro {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# routing level of a box, or of the lower layer of a via
proc lowest_level {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getRoutingLevel]
  }
  set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
  return [[$via getBottomLayer] getRoutingLevel]
}

# the shapes of a routed wire as {xmin ymin xmax ymax level}, a via at the
# level of its upper layer
proc wire_shapes {wire} {
  set found {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set part [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $part]} {
      set shape [$part cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $level]
    }
  }
  return $found
}

# gap between the pin edges of a facing pair
proc channel {lower upper axis} {
  set a [$lower getBBox]
  set b [$upper getBBox]
  if {$axis eq "y"} {
    return [microns [expr {[$b yMin] - [$a yMax]}]]
  }
  return [microns [expr {[$b xMin] - [$a xMax]}]]
}

# the pad table of the specification, in its own order per side
proc pad_table {} {
  set text [read [open doc/plan.rst]]
  set table {}
  foreach side {west east south north} {
    if {![regexp -line "^   $side +(.*)\$" $text -> row]} {
      error "no $side row in the pad table"
    }
    set names {}
    foreach item [split $row ,] {
      set item [string trim $item]
      if {[regexp {^([A-Z_]+?)(\d+) to ([A-Z_]+?)(\d+)$} $item -> stem first - last]} {
        set step [expr {$first > $last ? -1 : 1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend names [string tolower $stem$bit]
        }
      } else {
        lappend names [string tolower $item]
      }
    }
    dict set table $side $names
  }
  return $table
}

read_db [result $::env(CHECK_ODB)]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set keep_out [expr {$block_name eq "savaii_eq" ? $keep_out_side : 0.0}]
puts "checking $block_name in $::env(CHECK_ODB)"
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]

# utilization
# the floorplan sizes the core from the scan netlist, and placement repairs may
# add up to a fifth of the cell area before the core no longer fits
check "utilization target setting" [expr {$::env(CORE_UTILIZATION_TARGET) == $target_utilization}] "CORE_UTILIZATION_TARGET $::env(CORE_UTILIZATION_TARGET)%"
# the chip counts the partition at its floorplan unless a later stage is named
set floorplan_stage [expr {[info exists ::env(EQ_MF_SOURCE)] ? $::env(EQ_MF_SOURCE) : ""}]
set partition_stage [expr {[info exists ::env(CHECK_PARTITION_STAGE)] ? $::env(CHECK_PARTITION_STAGE) : $floorplan_stage}]
set stage [expr {[string match {[34]_*} [file tail $::env(CHECK_ODB)]] ? "placed" : "routed"}]
set placed [utilization $block $keep_out $partition_stage]
set start [utilization [[[odb::read_db [odb::dbDatabase_create] [result 2_floorplan.odb]] getChip] getBlock] $keep_out $floorplan_stage]
check "utilization at floorplan" [expr {abs($start - $target_utilization) <= 1.0}] [format "%.1f%% over the core less the keep-out (%.0f%% +- 1 wanted)" $start $target_utilization]
check "utilization $stage" [expr {$placed <= 1.2 * $target_utilization}] [format "%.1f%% (at most %.1f%%)" $placed [expr {1.2 * $target_utilization}]]

# keep-out
if {$keep_out > 0} {
  check "keep-out setting" [expr {$::env(KEEP_OUT) == $keep_out_side}] "KEEP_OUT $::env(KEEP_OUT) um"
  set side [ord::microns_to_dbu $keep_out]
  set x0 [expr {[$core xMax] - $side}]
  set y0 [expr {[$core yMax] - $side}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] ni {CORE BLOCK} && ![[$inst getMaster] isCore]} {
      continue
    }
    if {[$box xMax] > $x0 && [$box yMax] > $y0 && [$box xMin] < [$core xMax] && [$box yMin] < [$core yMax]} {
      lappend inside [$inst getName]
    }
  }
  check "keep-out empty of cells" [expr {[llength $inside] == 0}] "[llength $inside] instances in the northeast [format %.0f $keep_out] um square"
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
      set covered 1
    }
  }
  check "keep-out placement blockage" $covered "hard blockage over the square"
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  check "keep-out routing blockage" [expr {[llength $missing] == 0}] "signal layers blocked: [lsort -unique $layers]"

  # the chip's top-metal supply straps may cross the square, since the
  # monitor will join them, and nothing else may enter it
  set wires 0
  set low_supply 0
  set straps 0
  set metal5 [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply && [$net getWire] ne "NULL"} {
      foreach shape [wire_shapes [$net getWire]] {
        lassign $shape xmin ymin xmax ymax
        if {$xmax > $x0 && $ymax > $y0 && $xmin < [$core xMax] && $ymin < [$core yMax]} {
          incr wires
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $x0 || [$box yMax] <= $y0 || [$box xMin] >= [$core xMax] || [$box yMin] >= [$core yMax]} {
          continue
        }
        if {!$supply} {
          incr wires
        } elseif {[lowest_level $box] <= $metal5} {
          incr low_supply
        } else {
          incr straps
        }
      }
    }
  }
  check "keep-out empty of signal wires" [expr {$wires == 0}] "$wires signal wire shapes (none allowed)"
  check "keep-out free of low supply" [expr {$low_supply == 0}] "$low_supply supply shapes on Metal1 to Metal5, $straps on the top metals"
}

# pads
if {$block_name eq "savaii_eq"} {
  set table [pad_table]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach side {west east south north} {
    set wanted {}
    set counts [dict create]
    foreach pad [dict get $table $side] {
      if {$pad in {vdd vss iovdd iovss}} {
        dict incr counts $pad 0
        lappend wanted u_pad_${pad}_[string index $side 0][dict get $counts $pad]
        dict incr counts $pad
      } else {
        lappend wanted u_pad_$pad
      }
    }
    set found {}
    foreach inst [$block getInsts] {
      # delay cells behind a pad carry its name too, so only I/O cells count
      if {![string match u_pad_* [$inst getName]] || ![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [lindex [lsort -real -index 1 [list \
        [list west [expr {$cx - [$die xMin]}]] [list east [expr {[$die xMax] - $cx}]] \
        [list south [expr {$cy - [$die yMin]}]] [list north [expr {[$die yMax] - $cy}]]]] 0 0]
      if {$edge eq $side} {
        lappend found [list [$inst getName] [expr {$side in {west east} ? -$cy : ($side eq "south" ? -$cx : $cx)}]]
      }
    }
    set order [lmap item [lsort -real -index 1 $found] {lindex $item 0}]
    check "pads $side" [expr {$order eq $wanted}] "[llength $order] pads[expr {$order eq $wanted ? ", in the table's order" : ": $order"}]"
  }
}

# macro orientation and pin edges
if {$block_name eq "eq_mf"} {
  set edges {u_dl0 N u_dl1 S u_tap0 N u_tap1 S u_dl2 N u_dl3 S}
  set pairs {{u_dl0 u_dl1 y} {u_tap0 u_tap1 y} {u_dl2 u_dl3 y}}
  set backs {{u_dl1 u_tap0 y} {u_tap1 u_dl2 y}}
} else {
  set edges {u_cap N u_est N u_fb0 E u_fb1 W u_fb2 E}
  set pairs {{u_fb0 u_fb1 x}}
  set backs {{u_fb1 u_fb2 x}}
}
foreach {name edge} $edges {
  set inst [macro $block *${name}.u_mem]
  set found [pin_edge $inst]
  check "macro $name" [expr {$found eq $edge}] "[$inst getOrient], pins on the $found edge ($edge wanted)"
}
foreach pair $pairs {
  lassign $pair lower upper axis
  set gap [channel [macro $block *${lower}.u_mem] [macro $block *${upper}.u_mem] $axis]
  check "channel $lower $upper" [expr {$gap >= $channel_min}] [format "%.1f um between facing pin edges" $gap]
}
foreach pair $backs {
  lassign $pair lower upper axis
  set gap [channel [macro $block *${lower}.u_mem] [macro $block *${upper}.u_mem] $axis]
  check "back to back $lower $upper" [expr {$gap >= 0 && $gap < $channel_min}] [format "%.1f um between backs" $gap]
}
if {$block_name eq "savaii_eq"} {
  set partition {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eq_mf"} {
      set partition $inst
    }
  }
  set west [expr {[llength $partition] && [[$partition getBBox] xMax] <= [[[macro $block *u_fb0.u_mem] getBBox] xMin]}]
  check "partition west" $west "eq_mf west of the feedback macros"
  foreach name {u_cap u_est} {
    set box [[macro $block *${name}.u_mem] getBBox]
    check "macro $name at the south edge" [expr {[$box yMin] == [$core yMin]}] [format "%.2f um above the core edge" [microns [expr {[$box yMin] - [$core yMin]}]]]
  }
}

# partition pins
if {$block_name eq "eq_mf"} {
  set wrong {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    set want [expr {[string match smp_* $name] ? "W" : ([string match mf_* $name] || [string match reg_* $name] ? "E" : "")}]
    if {$want eq "" || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$term getBBox]
    set edge [expr {[$box xMin] <= [$die xMin] ? "W" : ([$box xMax] >= [$die xMax] ? "E" : "?")}]
    if {$edge ne $want} {
      lappend wrong "$name $edge"
    }
  }
  check "partition pin sides" [expr {[llength $wrong] == 0}] "samples west, results and register port east[expr {[llength $wrong] ? ": $wrong" : ""}]"
}

# scan
set plain {}
set scan 0
set gates 0
set open 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
    set data [$inst findITerm SCD]
    if {[$data getNet] eq "NULL"} {
      incr open
    }
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match sg13g2_slgcp* $master]} {
    incr gates
  }
}
check "scan flops" [expr {$scan > 0 && [llength $plain] == 0}] "$scan scan flops, [llength $plain] plain flops, $gates clock gates"
puts [format "%-4s %-34s %s" "open" "scan chains" "$open scan data inputs not stitched yet"]

# routing layers
set tech [ord::get_db_tech]
set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
check "routing layer settings" [expr {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] <= $top && [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] >= 1}] \
  "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
set text [read [open $::env(FASTROUTE_TCL)]]
set ranges [regexp -all -inline {set_routing_layers[^\n]*} $text]
set high {}
foreach range $ranges {
  foreach {- layer} [regexp -all -inline -- {-(?:signal|clock) \S+-(\S+)} $range] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top} {
      lappend high $layer
    }
  }
}
check "global route layers" [expr {[llength $ranges] > 0 && [llength $high] == 0}] "[llength $ranges] set_routing_layers in $::env(FASTROUTE_TCL)"
# a chip's ports are its bond pads, which are not signal routing
set high {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set padded 0
  foreach pin [[$term getNet] getITerms] {
    if {[string match PAD* [[[$pin getInst] getMaster] getType]]} {
      set padded 1
    }
  }
  if {$padded} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend high [$term getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 4] > $top} {
        lappend high [$net getName]
      }
    }
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top} {
          lappend high [$net getName]
        }
      }
    }
  }
}
check "signal layers" [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] signal pins or nets above $top_signal_layer (none allowed)"
if {$block_name eq "eq_mf"} {
  set layers {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  check "partition supply pins" [expr {$layers eq "TopMetal1"}] "on $layers"

  # the chip joins the grid from TopMetal2, so the partition keeps off it
  set grid_top 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            set grid_top [expr {max($grid_top, [[$box getTechLayer] getRoutingLevel])}]
          }
        }
      }
    }
  }
  set grid_limit [[$tech findLayer TopMetal1] getRoutingLevel]
  set grid_layer [expr {$grid_top > 0 ? [[$tech findRoutingLayer $grid_top] getName] : "none"}]
  check "partition grid layers" [expr {$grid_top == $grid_limit}] "grid up to $grid_layer (TopMetal1 wanted)"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: passed"
