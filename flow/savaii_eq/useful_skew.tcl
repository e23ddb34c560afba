# useful skew on a routed database, at the slow corner with extracted
# parasitics
# A register whose D input misses setup while its Q output has slack to spare
# gets its clock later: a chain of buffers is put between its leaf clock net
# and its CLK pin, one buffer at a time, until its D input reaches
# USEFUL_SETUP_MARGIN or its Q output would keep less than USEFUL_Q_RESERVE.
# Registers on one leaf net share one chain. The hold stages that follow
# repair whatever hold this costs at the fast corner and in shift mode.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef

set margin $::env(USEFUL_SETUP_MARGIN)
set reserve $::env(USEFUL_Q_RESERVE)
set cell $::env(USEFUL_CELL)
set stages $::env(USEFUL_MAX_STAGES)
puts [format "before: setup wns %.3f ns, tns %.3f ns, %d endpoints failing" \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]

proc q_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# candidates: D pins of flip-flops below the margin, failing or not, by leaf
# clock net. With failing pins alone, run 55 left u_dfe.u_ff.update_product_i[14]
# (then met) on leaf net clknet_leaf_105_core_clk_regs while the five
# registers beside it got a chain; the later passes cannot buffer on the
# routed nets of its path (RSZ-0075 on each of its drivers), and after the
# antenna stage it missed setup by 0.0135 ns at sign-off. On run 55's database
# it now joins that leaf's chain (trial run 56).
set groups [dict create]
# the path ends are read first, since a later timing query frees them
set ends {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
  lappend ends [get_full_name [$path pin]]
}
foreach end [lsort -unique $ends] {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} continue
  set inst [get_cells -of_objects $pin]
  set clk [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clk eq "" || [get_property $pin lib_pin_name] ne "D"} continue
  set slack [get_property $pin slack_max]
  set spare [q_slack $inst]
  if {$spare - ($margin - $slack) < $reserve} {
    puts [format "useful skew: %s left alone, D %.3f ns, Q %.3f ns" [get_full_name $inst] $slack $spare]
    continue
  }
  set net [get_full_name [get_nets -of_objects $clk]]
  dict lappend groups $net $inst
}

set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_route.tcl]
eco_route_start

set added {}
set n 0
dict for {net insts} $groups {
  set names [lmap inst $insts { get_full_name $inst }]
  set pins [lmap name $names { get_pins $name/CLK }]
  # the chain stands at the registers' centroid
  set x 0
  set y 0
  foreach inst $insts {
    set location [[sta::sta_to_db_inst $inst] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set x [expr {double($x) / [llength $names] / [$block getDbUnitsPerMicron]}]
  set y [expr {double($y) / [llength $names] / [$block getDbUnitsPerMicron]}]
  set feed $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set worst 1e9
    set spare 1e9
    foreach name $names {
      set worst [expr {min($worst, [get_property [get_pins $name/D] slack_max])}]
      set spare [expr {min($spare, [q_slack [get_cells $name]])}]
    }
    if {$worst >= $margin || $spare < $reserve + 0.2} break
    set buffer useful_skew_[incr n]_
    insert_buffer -buffer_cell $cell -net [get_nets $feed] -load_pins $pins \
      -location [list $x $y] -buffer_name $buffer -net_name useful_skew_net
    # the new buffer drives the registers' clock pins, whatever name it got
    set feed [get_nets -of_objects [lindex $pins 0]]
    set driver [get_pins -of_objects $feed -filter "direction==output"]
    lappend added [get_full_name [get_cells -of_objects $driver]]
    set feed [get_full_name $feed]
  }
  set worst 1e9
  set spare 1e9
  foreach name $names {
    set worst [expr {min($worst, [get_property [get_pins $name/D] slack_max])}]
    set spare [expr {min($spare, [q_slack [get_cells $name]])}]
  }
  puts [format "useful skew: %d registers on %s, %d buffers, D %.3f ns, Q %.3f ns: %s" \
    [llength $names] $net $stage $worst $spare [join $names " "]]
}
puts "useful skew: [llength $added] buffers added"
puts [format "after: setup wns %.3f ns, tns %.3f ns, %d endpoints failing" \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]

eco_route_finish $added useful_skew
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
