# clock latency padding (CLOCK_BALANCE, off in both levels' default flows)
#
# The tree builder balances each branch only roughly: in run 43 the partition's
# registers spread 0.675 ns at slow (tap_capture at 1.33 ns, lane registers at
# 2.0 ns) and the chip's 1.483 ns. This pass walks the built tree from every
# register's clock pin up to the clock's root, through buffers, inverters and
# clock gates, and finds for each tree node the latest register below it.
# From the root down, a node whose latest register leads the target (a
# quantile of all registers' arrival, CLOCK_BALANCE_QUANTILE) by more than
# CLOCK_BALANCE_STEP ns, less what its ancestors already received, gets a
# chain of CLOCK_BALANCE_CELL buffers ahead of its input, one buffer for each
# CLOCK_BALANCE_DELAY ns, rounded down unless within a quarter of a buffer,
# since a later pass can add to a node but not take away. Buffers track the tree's own cells
# over the corners, where delay cells would not. The pass runs
# CLOCK_BALANCE_PASSES times, each on the arrivals that the last one left.
#
# Sinks other than registers (macro clock pins, a hardened partition's clock
# pin) are not judged, and no node above one is padded: their lead over the
# registers is set elsewhere.
#
# A hardened partition's clock pin may be named in ::balance_extra_sinks, as
# a list of {pin offset}: it then counts as a register whose arrival is the
# pin's plus the offset (the partition's own insertion), and is padded like
# one, but does not set the target.
#
# ::balance_clock returns the number of buffers added. The pass runs at the
# tree stage and after the strip buffers on estimated wires, and on the
# routed database on extracted ones (flow/eq_mf/clock_routed.tcl).

if {![info exists ::balance_extra_sinks]} {
  set ::balance_extra_sinks {}
}

# a file that keeps the target from one session to the next ("" for none)
if {![info exists ::balance_target_file]} {
  set ::balance_target_file ""
}

# a buffer placed within ::balance_fence_reach um of a placement fence joins
# the fence's group and is moved inside it (0: no fence is joined). The
# partition's lane and sum bands are fences, and on the routed database the
# rows just outside them were full: in trial run 48 the legalizer moved 32 of
# 114 buffers more than 20 um from their loads, one by 187 um, and the
# registers behind it came 0.37 ns late
if {![info exists ::balance_fence_reach]} {
  set ::balance_fence_reach 0
}

proc ::balance_fence {inst} {
  if {$::balance_fence_reach <= 0} {
    return
  }
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [ord::microns_to_dbu $::balance_fence_reach]
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "INCLUSIVE"} continue
    foreach fence [$region getBoundaries] {
      set dx [expr {max([$fence xMin] - $x, 0, $x - [$fence xMax])}]
      set dy [expr {max([$fence yMin] - $y, 0, $y - [$fence yMax])}]
      if {$dx + $dy > $reach} continue
      set group [lindex [$region getGroups] 0]
      if {$group eq "" || $group eq "NULL"} continue
      $group addInst $inst
      # inside the fence by two rows
      set inset [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set nx [expr {min(max([$box xMin], [$fence xMin]), [$fence xMax] - $width)}]
      set ny [expr {min(max([$box yMin], [$fence yMin] + $inset), [$fence yMax] - $height - $inset)}]
      $inst setLocation $nx $ny
      return
    }
  }
}

# placement of a pass's buffers before the next pass measures them; a routed
# database's pass (flow/eq_mf/clock_routed.tcl) defines its own, which leaves
# them to its incremental placement and routing
if {[info commands ::balance_legalize] eq ""} {
  proc ::balance_legalize {} {
    detailed_placement
    estimate_parasitics -placement
  }
}

# a pin's clock insertion from the given clock's edge that causes its rising
# edge, at the slow corner: a register behind an inverted clock counts from
# the falling edge, and a pin that other clocks reach as well (through a test
# mux or a divider) is read for this clock alone ("" if it does not reach)
proc ::balance_arrival {pin {clock ""}} {
  if {$clock eq ""} {
    set clock $::balance_clock_name
  }
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp { (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] && $name eq $clock} {
      set edge [lindex [[sta::find_clock $clock] waveform] [expr {$mark eq "^" ? 0 : 1}]]
      set time [expr {([$path arrival] - $edge) * 1e9}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# the input pin through which a tree cell takes its clock, or "" for a cell
# that ends the walk
proc ::balance_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    return [$inst findITerm A]
  }
  if {[string match sg13g2_*lgcp_* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# the node above a sink: the tree cell that drives its net
proc ::balance_node_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[::balance_clock_input $inst] eq ""} {
    return ""
  }
  return $inst
}

proc ::balance_clock {clock} {
  set ::balance_clock_name $clock
  set block [ord::get_db_block]
  set quantile $::env(CLOCK_BALANCE_QUANTILE)
  set step $::env(CLOCK_BALANCE_STEP)
  set delay $::env(CLOCK_BALANCE_DELAY)
  set cell $::env(CLOCK_BALANCE_CELL)
  set added 0
  for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
    # registers' arrival, and the tree above each; the search runs first, so
    # that each pin's paths exist
    worst_slack -max
    set parent [dict create]
    set late [dict create]
    set blocked [dict create]
    set times {}
    set registers [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "clock balance: no database pin for [get_full_name $pin]"
      }
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set arrival [::balance_arrival $pin]
      if {$arrival eq ""} continue
      dict set registers $iterm $arrival
      lappend times $arrival
    }
    if {![llength $times]} {
      error "clock balance: no register of $clock with an arrival"
    }
    set times [lsort -real $times]
    # the target is set by the first pass, and later passes only make up
    # what rounding left
    if {$pass == 1} {
      set index [expr {min([llength $times] - 1, int(floor($quantile * ([llength $times] - 1))))}]
      set target [lindex $times $index]
      # a pass in a later session keeps the first session's target
      if {$::balance_target_file ne ""} {
        if {[file exists $::balance_target_file]} {
          set input [open $::balance_target_file]
          set target [string trim [read $input]]
          close $input
          if {![string is double -strict $target]} {
            error "clock balance: no target in $::balance_target_file"
          }
        } else {
          set output [open $::balance_target_file w]
          puts $output $target
          close $output
        }
      }
    }

    # every sink's latest arrival climbs the tree; other sinks block their
    # ancestors
    set climb {}
    dict for {iterm arrival} $registers {
      lappend climb [list $iterm $arrival 0]
    }
    set extra_iterms {}
    foreach entry $::balance_extra_sinks {
      lassign $entry iterm offset
      set arrival [::balance_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$arrival eq ""} {
        error "clock balance: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend climb [list $iterm [expr {$arrival + $offset}] 0]
      lappend extra_iterms $iterm
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || $iterm in $extra_iterms} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend climb [list $iterm "" 1]
      }
    }
    set seen [dict create]
    set direct [dict create]
    foreach entry $climb {
      lassign $entry iterm arrival is_blocking
      set node [::balance_node_of $iterm]
      if {$node ne "" && !$is_blocking} {
        dict lappend direct $node [list $iterm $arrival]
      }
      set child ""
      while {$node ne ""} {
        if {$is_blocking} {
          dict set blocked $node 1
        } elseif {![dict exists $late $node] || [dict get $late $node] < $arrival} {
          dict set late $node $arrival
        }
        if {$child ne ""} {
          dict set parent $child $node
        }
        set key [list $node $is_blocking]
        if {[dict exists $seen $key] && ($is_blocking || [dict get $seen $key] >= $arrival)} break
        dict set seen $key [expr {$is_blocking ? 1 : $arrival}]
        set child $node
        set node [::balance_node_of [::balance_clock_input $node]]
      }
    }

    # children of each node; roots have no parent
    set children [dict create]
    set roots {}
    dict for {node time} $late {
      if {[dict exists $parent $node]} {
        dict lappend children [dict get $parent $node] $node
      } else {
        lappend roots $node
      }
    }

    # from the roots down: pad a node by what its latest register lacks
    set pads {}
    set stack {}
    foreach root $roots {
      lappend stack [list $root 0.0]
    }
    while {[llength $stack]} {
      lassign [lindex $stack end] node above
      set stack [lrange $stack 0 end-1]
      set lack [expr {$target - [dict get $late $node] - $above}]
      if {![dict exists $blocked $node] && $lack >= $step} {
        set count [expr {int(floor($lack / $delay + 0.25))}]
        if {$count > 0} {
          lappend pads [list $node $count $lack {}]
          set above [expr {$above + $count * $delay}]
        }
      }
      # registers on the node's own net, beside further nodes, take a buffer
      # of their own
      if {[dict exists $children $node] && [dict exists $direct $node]} {
        set sinks [dict get $direct $node]
        set latest [tcl::mathfunc::max {*}[lmap entry $sinks {lindex $entry 1}]]
        set lack [expr {$target - $latest - $above}]
        if {$lack >= $step} {
          set count [expr {int(floor($lack / $delay + 0.25))}]
          if {$count > 0} {
            lappend pads [list $node $count $lack [lmap entry $sinks {lindex $entry 0}]]
          }
        }
      }
      if {[dict exists $children $node]} {
        foreach child [dict get $children $node] {
          lappend stack [list $child $above]
        }
      }
    }

    set early [lrange [lsort -real -index 1 [dict values [dict map {iterm arrival} $registers {list $iterm $arrival}]]] 0 2]
    foreach entry $early {
      lassign $entry iterm arrival
      set node [::balance_node_of $iterm]
      set chain {}
      while {$node ne ""} {
        lappend chain [format "%s(%s%.3f)" [$node getName] [expr {[dict exists $blocked $node] ? "held " : ""}] [dict get $late $node]]
        set node [::balance_node_of [::balance_clock_input $node]]
      }
      puts [format "clock balance: early register %s/%s at %.3f ns, nodes %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival [join [lrange $chain 0 5] " < "]]
    }
    puts [format "clock balance %s, pass %d: registers %.3f to %.3f ns, target %.3f ns (quantile %.3f), %d nodes padded" \
      $clock $pass [lindex $times 0] [lindex $times end] $target $quantile [llength $pads]]
    if {![llength $pads]} break

    set pad_names {}
    foreach entry $pads {
      lassign $entry node count lack group
      set box [$node getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[llength $group]} {
        # the first buffer takes the registers off the node's net, at their
        # centre; the rest go ahead of it
        set xs [lmap iterm $group {set b [[$iterm getInst] getBBox]; expr {([$b xMin] + [$b xMax]) / 2}}]
        set ys [lmap iterm $group {set b [[$iterm getInst] getBBox]; expr {([$b yMin] + [$b yMax]) / 2}}]
        set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
        set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set name clock_pad_${added}
        insert_buffer -buffer_cell $cell \
          -load_pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
          -location [list $x $y] -buffer_name $name -net_name clock_pad_net_${added}
        # insert_buffer may number the name it is given: take the new cell
        # from the registers' net
        [[lindex $group 0] getNet] setSigType CLOCK
        set node [[[[lindex $group 0] getNet] getFirstOutput] getInst]
        ::balance_fence $node
        lappend pad_names [$node getName]
        incr added
        incr count -1
        puts [format "clock balance: %d registers of %s taken off its net" [llength $group] [[lindex $entry 0] getName]]
      }
      set input [::balance_clock_input $node]
      for {set i 0} {$i < $count} {incr i} {
        set name clock_pad_${added}
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$node getName]/[[$input getMTerm] getName]] \
          -location [list $x $y] -buffer_name $name -net_name clock_pad_net_${added}
        [$input getNet] setSigType CLOCK
        set buffer [[[$input getNet] getFirstOutput] getInst]
        ::balance_fence $buffer
        lappend pad_names [$buffer getName]
        incr added
      }
      puts [format "clock balance: %s padded by %d buffers for %.3f ns" [$node getName] $count $lack]
    }
    ::balance_legalize

    # the buffers' own delay, as placed, for the next pass
    set sum 0.0
    set measured 0
    foreach name $pad_names {
      set in [::balance_arrival [get_pins $name/A]]
      set out [::balance_arrival [get_pins $name/X]]
      if {$in eq "" || $out eq ""} continue
      set sum [expr {$sum + $out - $in}]
      incr measured
    }
    if {$measured} {
      set delay [expr {$sum / $measured}]
      puts [format "clock balance: %d buffers of this pass take %.3f ns each on average" $measured $delay]
    }
  }
  return $added
}
