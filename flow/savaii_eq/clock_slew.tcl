# clock-pin slew repair on a routed database, at the typical corner of the
# specification's 150 ps limit, with extracted parasitics
# A register whose clock pin sees more than CLOCK_SLEW_LIMIT hangs on a long
# branch wire: in run 35, u_ring.u_access.response_data[2] hung on a
# branch net of the core clock tree, 190 fF of wire from its buffer, at
# 183 ps. Such registers get a clock buffer (CLOCK_SLEW_CELL) beside them,
# one per net, so that the long wire ends at the buffer's input.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
source [file join [file dirname [info script]] eco_route.tcl]

set limit $::env(CLOCK_SLEW_LIMIT)
set cell $::env(CLOCK_SLEW_CELL)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# register clock pins over the limit, by net
set groups [dict create]
set worst 0
foreach inst [get_cells *] {
  set clk [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clk eq ""} continue
  set slew [get_property $clk slew_max]
  if {$slew eq ""} continue
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    dict lappend groups [get_full_name [get_nets -of_objects $clk]] $clk
  }
}
puts [format "before: worst register clock-pin slew %.3f ns, %d nets over %.3f ns" $worst [dict size $groups] $limit]

eco_route_start
set added {}
set n 0
dict for {net pins} $groups {
  set x 0
  set y 0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set x [expr {double($x) / [llength $pins] / $units}]
  set y [expr {double($y) / [llength $pins] / $units}]
  insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins $pins \
    -location [list $x $y] -buffer_name clock_slew_[incr n]_ -net_name clock_slew_net
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
  lappend added [get_full_name [get_cells -of_objects $driver]]
  puts [format "clock slew: %d pins on %s: %s" [llength $pins] $net [join [lmap pin $pins { get_full_name $pin }] " "]]
}
set worst 0
foreach inst [get_cells *] {
  set clk [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clk eq ""} continue
  set slew [get_property $clk slew_max]
  if {$slew ne ""} { set worst [expr {max($worst, $slew)}] }
}
puts [format "after, placement estimate for new nets: worst register clock-pin slew %.3f ns, %d buffers" $worst [llength $added]]
eco_route_finish $added clock_slew
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
