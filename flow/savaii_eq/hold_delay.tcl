# hold repair by delay cells on a routed database, in the mode that ECO_SDC
# gives and at one corner, with extracted parasitics
# Each data pin of a register that misses hold by more than ECO_HOLD_MARGIN
# gets delay cells (HOLD_DELAY_CELL) in front of it, one at a time, up to
# HOLD_DELAY_MAX_CELLS. Nothing is resized and no other pin is touched: in
# shift mode, repair_timing -hold slowed two fanout buffers of the DFE by
# resizing them (trial run 38), which its setup check at 50 ns allowed and
# which cost the functional mode 0.73 ns.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
source [file join [file dirname [info script]] eco_route.tcl]

set margin $::env(ECO_HOLD_MARGIN)
set cell $::env(HOLD_DELAY_CELL)
set most $::env(HOLD_DELAY_MAX_CELLS)
puts [format "before: hold wns %.3f ns, tns %.3f ns, %d endpoints failing" \
  [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]]

# the path ends are read first, since a later timing query frees them
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
  lappend ends [get_full_name [$path pin]]
}

eco_route_start
set added {}
set n 0
foreach end [lsort -unique $ends] {
  set pin [get_pins -quiet $end]
  if {$pin eq "" || [$pin is_top_level_port]} continue
  set before [get_property $pin slack_min]
  set count 0
  while {[get_property $pin slack_min] < $margin && $count < $most} {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]] \
      -buffer_name hold_delay_[incr n]_ -net_name hold_delay_net
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    lappend added [get_full_name [get_cells -of_objects $driver]]
    incr count
  }
  puts [format "hold delay: %s, %d cells, %.3f to %.3f ns" $end $count $before [get_property $pin slack_min]]
}
puts "hold delay: [llength $added] cells added"
puts [format "after: hold wns %.3f ns, tns %.3f ns, %d endpoints failing" \
  [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]]
eco_route_finish $added hold_delay_$::env(ECO_STEM)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
