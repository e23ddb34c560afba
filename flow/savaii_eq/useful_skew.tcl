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

# With USEFUL_CLOCK_WINDOW set, a chain stops before it would take a
# register's clock beyond the earliest CORE_CLK register's insertion plus the
# window, so that the padded tree keeps its spread
set window_limit ""
if {[info exists ::env(USEFUL_CLOCK_WINDOW)] && $::env(USEFUL_CLOCK_WINDOW) ne ""} {
  source flow/clock_balance.tcl
  set ::balance_clock_name CORE_CLK
  set earliest ""
  foreach pin [all_registers -clock CORE_CLK -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [::balance_arrival $pin]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "useful skew: no CORE_CLK register with an arrival"
  }
  set window_limit [expr {$earliest + $::env(USEFUL_CLOCK_WINDOW)}]
  puts [format "useful skew: clocks up to %.3f ns (earliest register %.3f ns)" $window_limit $earliest]
}
proc clock_latest {names} {
  set latest 0
  foreach name $names {
    set arrival [::balance_arrival [get_pins $name/CLK]]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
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
    if {$window_limit ne "" && [clock_latest $names] + $::env(CLOCK_BALANCE_DELAY) > $window_limit} break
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

# Where the window stops a chain, the register that launches a failing path
# takes its clock earlier instead, by a buffer beside it that is fed from a
# node higher on its own clock path, no earlier than the latest register's
# insertion less the window, while its own input keeps the margin. In trial
# run 58 the window held update_product_i[18] to one buffer, and its worst path,
# from u_dfe.u_ff.first_slot through 1.6 ns of buffered fanout, missed by
# 0.159 ns.
if {$window_limit ne ""} {
  set latest_register 0
  foreach pin [all_registers -clock CORE_CLK -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [::balance_arrival $pin]
    if {$arrival ne "" && $arrival > $latest_register} {
      set latest_register $arrival
    }
  }
  set floor [expr {$latest_register - $::env(USEFUL_CLOCK_WINDOW)}]
  set launch [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[catch {get_cells -of_objects $start} start_cell] || $start_cell eq ""} continue
    set name [get_full_name $start_cell]
    if {[get_pins -quiet $name/CLK] eq ""} continue
    set lack [expr {$margin - [get_property $path slack]}]
    if {![dict exists $launch $name] || [dict get $launch $name] < $lack} {
      dict set launch $name $lack
    }
  }
  set early_master [[ord::get_db] findMaster $cell]
  dict for {name lack} $launch {
    set clock_pin [get_pins $name/CLK]
    set now [::balance_arrival $clock_pin]
    set input [get_pins -quiet $name/D]
    if {$now eq "" || $input eq ""} continue
    set input_slack [get_property $input slack_max]
    set lack [expr {min($lack, $input_slack - $margin)}]
    set want [expr {max($now - $lack, $floor)}]
    set iterm [sta::sta_to_db_pin $clock_pin]
    set leaf [$iterm getNet]
    # nodes above the register, through buffers only, each with a free load
    set best ""
    set node [[$leaf getFirstOutput] getInst]
    while {$node ne "" && [string match sg13g2_buf_* [[$node getMaster] getName]]} {
      set upper [[$node findITerm A] getNet]
      set driver [$upper getFirstOutput]
      if {$driver eq "NULL"} break
      set node [$driver getInst]
      if {![string match sg13g2_buf_* [[$node getMaster] getName]]} break
      set node_net [[$node findITerm X] getNet]
      set arrival [::balance_arrival [get_pins [$node getName]/X]]
      if {$arrival eq ""} break
      # the new buffer's own delay, about one padding step
      set reach [expr {$arrival + $::env(CLOCK_BALANCE_DELAY)}]
      if {$reach < $floor} break
      if {[llength [$node_net getITerms]] <= 7 && $reach <= $now - 0.05} {
        set best $node_net
        if {$reach <= $want} break
      }
    }
    if {$best eq ""} {
      puts [format "useful skew: %s launches %.3f ns short, no earlier node within the window" $name $lack]
      continue
    }
    set buffer [odb::dbInst_create $block $early_master useful_early_[incr n]]
    set early_net [odb::dbNet_create $block useful_early_net_$n]
    $early_net setSigType CLOCK
    foreach net [list $leaf $best] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    $iterm disconnect
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $early_net
    $iterm connect $early_net
    set location [[$iterm getInst] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    lappend added [$buffer getName]
    puts [format "useful skew: %s clocked from %s, was %.3f ns, for %.3f ns: %s" \
      $name [$best getName] $now $lack [$buffer getName]]
  }
}

puts "useful skew: [llength $added] buffers added"
puts [format "after: setup wns %.3f ns, tns %.3f ns, %d endpoints failing" \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]

eco_route_finish $added useful_skew
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
