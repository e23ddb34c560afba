# timing repair on a routed database, at one corner with extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# nets that repair changes are estimated from placement, since a routed
# database keeps no global routes, and every other net keeps its extraction
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
set side [expr {$::env(ECO_SIDE) eq "setup" ? "max" : "min"}]
puts [format "before: %s wns %.3f ns, tns %.3f ns, %d endpoints failing" $::env(ECO_SIDE) \
  [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]]

if {[sta::endpoint_violation_count $side] == 0 && [worst_slack -$side] >= $::env(ECO_[string toupper $::env(ECO_SIDE)]_MARGIN)} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  exit
}

# existing cells keep their places, so only new and resized cells are legalized
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# a frozen database's cells keep their masters (flow/eco_keep.tcl): the setup
# pass, which only sizes, holds them dont_touch and sizes the ECO's own cells;
# hold repair only inserts, so a load stays free to take a buffer before it
source flow/eco_keep.tcl
set frozen [frozen_cells $block]
set frozen_masters [frozen_masters $frozen]
if {$::env(ECO_SIDE) eq "setup"} {
  dict for {name inst} $frozen {
    $inst setDoNotTouch 1
  }
}

# layers and capacities as in the stage that routed the block
source $::env(FASTROUTE_TCL)
if {[info exists ::env(ECO_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental
if {$::env(ECO_SIDE) eq "setup"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup" -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
dict for {name inst} $frozen {
  $inst setDoNotTouch 0
}
frozen_unchanged $frozen $frozen_masters
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
foreach inst $kept {
  if {[dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $kept {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets of new and resized cells lose their wires and are routed again
set changed 0
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  incr changed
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
puts "eco: $changed cells added or resized, $touched wires destroyed"
global_route -end_incremental -allow_congestion
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_$::env(ECO_SIDE)_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_$::env(ECO_SIDE)_antennas.log
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
