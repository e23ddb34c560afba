set block [ord::get_db_block]
set chains 8
set ::column_pitch [ord::microns_to_dbu 20]

source flow/scan_clock.tcl

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# timing-driven placement may have buffered the tie, so buffers are passed
proc tied_low {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    switch -glob [[$driver getMaster] getName] {
      sg13g2_tielo {
        return $driver
      }
      sg13g2_buf* {
        set net [[$driver findITerm A] getNet]
      }
      default {
        return NULL
      }
    }
  }
  return NULL
}

# the tie on a tail net is replaced by a buffer from the chain's last element
proc drive_tail {net source name} {
  set tie [tied_low $net]
  if {$tie eq "NULL"} {
    error "scan: [$net getName] is not tied low"
  }
  set net [[$tie findITerm L_LO] getNet]
  lassign [$tie getLocation] x y
  odb::dbInst_destroy $tie
  set buffer [new_cell sg13g2_buf_2 $name $x $y]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
}

# flops of one segment in column order, up one column and down the next
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set column [expr {$x / $::column_pitch}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# registers sorted by height and cut into bands, one a chain, of given sizes
proc bands {flops sizes} {
  set sorted [lmap item [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [center $inst] 1]}]] {lindex $item 0}]
  set result {}
  set start 0
  foreach size $sizes {
    lappend result [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

proc even_sizes {total parts} {
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {$total / $parts + ($part < $total % $parts)}]
  }
  return $sizes
}

# a segment is grouped by clock. Falling groups go at its end, where they
# capture half a period after the rising register ahead of them and so carry
# no hold risk. The core clock's group is the last rising one ahead of the
# partition and the first after it, so the segment meets the partition on the
# partition's own clock.
proc order_segment {flops core_root core_rank} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_of $inst] $inst
  }
  set keyed {}
  dict for {clock members} $groups {
    lassign $clock root edge
    set x 0.0
    foreach inst $members {
      set x [expr {$x + [lindex [center $inst] 0]}]
    }
    set rank [expr {$edge ? 3 : ($root eq $core_root ? $core_rank : 1)}]
    lappend keyed [list [serpentine $members] $rank [expr {$x / [llength $members]}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]
}

# a synchronizer's first stage may feed only another flop, so it never closes a group
proc away_from_end {group} {
  set last [expr {[llength $group] - 1}]
  for {set index $last} {$index >= 0 && [string match *stage1* [[lindex $group $index] getName]]} {incr index -1} {}
  if {$index < 0 || $index == $last} {
    return $group
  }
  set moved [lindex $group $index]
  return [concat [lreplace $group $index $index] [list $moved]]
}

# lock-up latch, open while the launching clock is low, so that the next
# clock tree's skew meets half a period of hold margin
set ::latches 0
set ::report {}
proc lockup {chain source clock_net root} {
  global latches report
  lassign {0 0} x y
  foreach iterm [$source getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set latch [new_cell sg13g2_dllrq_1 scan_lockup_$latches $x $y]
  set tie [new_cell sg13g2_tiehi scan_lockup_${latches}_tie $x $y]
  [$latch findITerm D] connect $source
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect [output_net $tie L_HI]
  lappend report [list $chain latch [$latch getName] - $root]
  incr latches
  return [output_net $latch Q]
}

# stitch one segment from a source net and return the net that leaves it, with
# the root and clock net of its last rising register (empty after a falling one)
proc stitch {chain groups source last} {
  global report
  foreach group $groups {
    set group [away_from_end $group]
    lassign [clock_of [lindex $group 0]] root edge
    if {!$edge && [llength $last] && $root ne [lindex $last 0]} {
      set source [lockup $chain $source {*}[lreverse $last]]
    }
    foreach inst $group {
      [$inst findITerm SCD] connect $source
      set source [output_net $inst Q]
      lappend report [list $chain flop [$inst getName] [expr {$edge ? "fall" : "rise"}] $root]
    }
    set last [expr {$edge ? {} : [list $root [[$inst findITerm CLK] getNet]]}]
  }
  return [list $source $last]
}

# open scan flops
set flops {}
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data ne "NULL" && [$data getNet] eq "NULL"} {
    lappend flops $inst
  }
}

set partition [$block findInst u_mf]
if {$partition eq "NULL"} {
  # partition segments run from scan_in on the west edge to scan_out on the east
  set core_root clk
  set heads {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]]
  }
  set clock [[$block findBTerm clk] getNet]
  foreach item [lsort -integer -index 1 $heads] band [bands $flops [even_sizes [llength $flops] $chains]] {
    set chain [lindex $item 0]
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lassign [stitch $chain [order_segment $band $core_root 0] $head [list $core_root $clock]] tail
    drive_tail [[$block findBTerm "scan_out\[$chain\]"] getNet] $tail scan_out_buffer_$chain
    lappend ::report [list $chain port "scan_out\[$chain\]" - -]
  }
} else {
  # chip chains run from the RX_D pads through the partition to the EQ_SOFT pads.
  # Registers west of the partition go ahead of it, the rest after it. The
  # floorplan gives every tie a cell and net of its own, so a tail is found as
  # the tied-low input of the gate in front of its EQ_SOFT pad.
  set core_root u_pad_core_clk
  set west_edge [[$partition getBBox] xMin]
  set west {}
  set east {}
  foreach inst $flops {
    if {[lindex [center $inst] 0] < $west_edge} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  set west_bands [bands $west [even_sizes [llength $west] $chains]]
  set east_sizes {}
  foreach size [even_sizes [llength $flops] $chains] band $west_bands {
    lappend east_sizes [expr {$size - [llength $band]}]
  }
  set east_bands [bands $east $east_sizes]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [[[$block findInst u_pad_rx_d$chain] findITerm p2c] getNet]
    lassign [stitch $chain [order_segment [lindex $west_bands $chain] $core_root 2] $head {}] source last
    if {[llength $last] && [lindex $last 0] ne $core_root} {
      set source [lockup $chain $source [lindex $last 1] [lindex $last 0]]
    }

    set entry [$partition findITerm "scan_in\[$chain\]"]
    set tie_net [$entry getNet]
    $entry disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    }
    $entry connect $source
    lappend ::report [list $chain partition "u_mf/scan_in\[$chain\]" - -]

    set exit [$partition findITerm "scan_out\[$chain\]"]
    set source [$exit getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_out_$chain"]
      $exit connect $source
    }
    set clock [[$partition findITerm clk] getNet]
    lassign [stitch $chain [order_segment [lindex $east_bands $chain] $core_root 0] $source [list $core_root $clock]] source
    set tail NULL
    set net [[[$block findInst u_pad_eq_soft$chain] findITerm c2p] getNet]
    while {$tail eq "NULL" && [set gate [driver_of $net]] ne "NULL"} {
      foreach input [$gate getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [tied_low [$input getNet]] ne "NULL"} {
          set tail [$input getNet]
        }
      }
      set net [expr {[string match sg13g2_buf* [[$gate getMaster] getName]] ? [[$gate findITerm A] getNet] : "NULL"}]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$tail eq "NULL"} {
      error "scan: no tied input in front of u_pad_eq_soft$chain"
    }
    drive_tail $tail $source scan_tail_buffer_$chain
    lappend ::report [list $chain port "scan_tail\[$chain\]" - -]
  }
}

# chain record for the checks and the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
foreach row $::report {
  puts $file [join $row "\t"]
}
close $file
for {set chain 0} {$chain < $chains} {incr chain} {
  set rows [lsearch -all -inline -index 0 $::report $chain]
  puts "scan: chain $chain, [llength [lsearch -all -index 1 $rows flop]] registers, [llength [lsearch -all -index 1 $rows latch]] lock-up latches"
}
puts "scan: [llength $flops] registers stitched, $::latches lock-up latches"

source flow/connect.tcl
