# slew, load and long-wire repair on the routed database with extracted
# parasitics. At the chip the drivers of FB2's write data are
# o21ai_1, which has no larger size, and their wires run around the feedback
# columns (0.47 pF in run 22), so the setup repair that follows, which only
# upsizes, could not reach them. Both corners are loaded, since the SRAMs'
# outputs allow 64 fF at fast against more at slow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_design_before.rpt
puts [format "before: setup wns %.3f ns, tns %.3f ns, %d endpoints failing" \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]

# the pass after hold repair acts only where a limit is broken
if {[info exists ::env(ECO_VIOLATORS_ONLY)] && [sta::max_slew_violation_count] == 0 \
    && [sta::max_capacitance_violation_count] == 0} {
  puts "eco: no slew or load violation"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  exit
}

# existing cells keep their places
set block [ord::get_db_block]
set kept {}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [llength [$block getInsts]]
# a frozen database's cells keep their masters (flow/eco_keep.tcl)
source flow/eco_keep.tcl
set frozen [frozen_cells $block]
set frozen_masters [frozen_masters $frozen]

source $::env(FASTROUTE_TCL)
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# a hold delay cell has no larger size, so repair_design leaves the slew at its
# loads (u_dl3 A_DIN[31], partition run 26); each such load gets a buffer of
# its own, which only adds delay to the hold path.
# Where a load pass follows (ECO_SLEW_AT_DRIVER), two kinds of load are left
# out: an antenna diode, which protects the net it sits on, while a buffer
# before it leaves the diode on the buffer's short net (ANTENNA_362 and
# ANTENNA_363 at the chip in runs 35, 38 and 43), and a load whose driver is
# itself over the limit, whose net is too long for that driver and which the
# load pass buffers at the driver. With ECO_CLOCK_BUFFER a clock pin takes a
# buffer of that cell on a net marked as clock, where FB2's A_CLK had
# sg13g2_buf_2 in those runs. Both are off in the default flow and were set in
# trial run 44.
if {[info exists ::env(ECO_VIOLATORS_ONLY)]} {
  set report $::env(REPORTS_DIR)/eco_slew_after.rpt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set index 0
  set pins {}
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    lappend pins $name
  }
  close $stream
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[info exists ::env(ECO_SLEW_AT_DRIVER)] && [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      puts "eco: $name left alone, an antenna diode"
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[info exists ::env(ECO_SLEW_AT_DRIVER)] && [llength $driver] == 1 && [get_full_name $driver] in $pins} {
      puts "eco: $name left alone, its driver [get_full_name $driver] is over the limit itself"
      continue
    }
    set cell sg13g2_buf_2
    set clock [expr {[info exists ::env(ECO_CLOCK_BUFFER)] && [[$iterm getNet] getSigType] eq "CLOCK"}]
    if {$clock} {
      set cell $::env(ECO_CLOCK_BUFFER)
    }
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name slew_buffer_$index -net_name slew_net_$index
    if {$clock} {
      [$iterm getNet] setSigType CLOCK
    }
    puts "eco: slew buffer $cell before $name"
    incr index
  }
}
# A driver that repair_design leaves over its load limit takes the next
# larger size of its cell: in run 60 the ECO's u_window.window_first[2]
# (sg13g2_sdfrbpq_1, 300 fF) read 300 fF after the repair, which reported 5
# capacitance violations and sized or buffered none, and sign-off read
# 304.1 fF on the final database.
set report $::env(REPORTS_DIR)/eco_cap_after.rpt
report_check_types -max_capacitance -violators > $report
set stream [open $report]
set pins {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    lappend pins $name
  }
}
close $stream
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $frozen [$inst getName]]} {
    puts "eco: $name over its load limit, a frozen cell, left at $master"
    continue
  }
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} $master -> stem size]} {
    puts "eco: $name over its load limit, no larger size of $master"
    continue
  }
  set done 0
  foreach larger {2 4 8 16} {
    if {$larger <= $size || [llength [get_lib_cells -quiet */$stem$larger]] == 0} continue
    replace_cell [$inst getName] $stem$larger
    puts "eco: $name over its load limit, $master upsized to $stem$larger"
    set done 1
    break
  }
  if {!$done} {
    puts "eco: $name over its load limit, no larger size of $master"
  }
}
frozen_unchanged $frozen $frozen_masters
# repair_design resizes cells in place, and a larger master that stays
# LOCKED overlaps its neighbour: in run 59 a21oi_1 and nor3_1 grew into the
# cells beside them, and the detailed router spent over an hour on the
# shorts. Resized cells are legalized with the new ones, as in eco_repair.tcl,
# and the nets of new and resized cells are routed again.
set resized {}
foreach inst $kept {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend resized $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
set touched 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added, [llength $resized] resized, $touched wires destroyed"
global_route -end_incremental -allow_congestion
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_design_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets"
}
estimate_parasitics -placement
puts [format "after, placement estimate for new nets: setup wns %.3f ns" [worst_slack -max]]
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
