# placement and routing of the cells that a scripted ECO stage adds to a
# routed database: the cells that were placed before stay where they are, the
# added ones are legalized, and the nets on their pins are routed again
proc eco_route_start {} {
  set ::eco_kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend ::eco_kept $inst }
  }
  # layers and capacities as in the stage that routed the block
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

proc eco_route_finish {added stem} {
  if {[llength $added] == 0} {
    puts "eco: nothing added"
    return
  }
  foreach inst $::eco_kept { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $::eco_kept { $inst setPlacementStatus PLACED }
  set touched 0
  foreach name $added {
    foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  puts "eco: [llength $added] cells added, $touched wires destroyed"
  global_route -end_incremental -allow_congestion
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${stem}_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "eco: unrouted nets"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_${stem}_antennas.log
}
