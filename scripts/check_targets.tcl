source $::env(SCRIPTS_DIR)/util.tcl

set block_name $::env(DESIGN_NAME)

# The read budget of the SRAMs leaves about 0.4 ns of clock offset between a
# macro and its capture registers, and the same figure bounds the spread of the
# core clock over its registers. The slower clocks are reported only.
set skew_limit 0.4
set core_clocks {CORE_CLK clk}
set failures 0

proc check {what ok detail} {
  puts [format "%-4s %-34s %s" [expr {$ok ? "ok" : "FAIL"}] $what $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc result {name} {
  return [expr {[file pathtype $name] eq "absolute" ? $name : "$::env(RESULTS_DIR)/$name"}]
}

# one corner a session, since a pin's arrival property is the worst over every
# corner loaded
set check_corner $::env(CORNERS)
if {[llength $check_corner] != 1} {
  error "check_targets measures one corner a session, not $check_corner"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb [result $::env(CHECK_ODB)]
read_db $odb
puts "checking $block_name clocks in $::env(CHECK_ODB) at the $check_corner corner"

# parasitics come from the level's own extraction beside its database; a
# database before detailed routing is measured on the flow's estimate instead
# (CHECK_ESTIMATE=placement or global_routing), which the verdict says
if {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) ne ""} {
  if {$::env(CHECK_ESTIMATE) ni {placement global_routing}} {
    error "check_targets: CHECK_ESTIMATE is placement or global_routing, not $::env(CHECK_ESTIMATE)"
  }
  source flow/wire_rc.tcl
  estimate_parasitics -$::env(CHECK_ESTIMATE)
  check "parasitics" 0 "estimated ($::env(CHECK_ESTIMATE)), no verdict on a routed layout"
} else {
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? [result $::env(CHECK_SPEF)] : "[file rootname $odb].spef"}]
  check "parasitics" [file readable $spef] $spef
  if {![file readable $spef]} {
    puts "check_targets: $failures checks failed"
    exit 1
  }
  read_spef $spef
}

# functional clocks through the built tree, from the sign-off constraints
# rather than the flow's own
set ::clock_tree_built 1
read_sdc constraints/${block_name}_func.sdc
set_propagated_clock [all_clocks]

# The tree is measured without the 5% derate, which would set every late
# arrival against an early one and read twice the derate as skew.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
worst_slack -max

# insertion of every sink of every clock that reaches it, from the clock edge
# that causes the rising edge at the pin, so that a register behind an
# inverted clock counts from the falling edge
proc insertions {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp { (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      set edge [lindex [[sta::find_clock $clock] waveform] [expr {$mark eq "^" ? 0 : 1}]]
      dict set found $clock [expr {([$path arrival] - $edge) * 1e9}]
    }
  }
  $paths finish
  return $found
}

# sinks by clock: registers, SRAM macros and the partition's clock pin; clock
# gates drive the tree and are no sinks
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_slgcp* $cell]} {
    continue
  }
  set kind [expr {[string match RM_IHPSG13_* $cell] ? "macros" : ($cell eq "eq_mf" ? "partition" : "registers")}]
  dict for {clock time} [insertions $pin] {
    dict lappend sinks $clock [list $kind $time [get_full_name $pin]]
  }
}
check "clock sinks" [expr {[dict size $sinks] > 0}] "[dict size $sinks] clocks reach register clock pins"

proc window {sinks kind} {
  set times [lsort -real -index 1 [lsearch -all -inline -index 0 $sinks $kind]]
  return [list [lindex $times 0 1] [lindex $times end 1] [lindex $times 0 2] [lindex $times end 2] [llength $times]]
}

# every sink's insertion, one line each, for the records of tree changes
set channel [open $::env(CHECK_OUT)/insertion_${block_name}_${check_corner}_sinks.txt w]
dict for {clock members} $sinks {
  foreach member [lsort -real -index 1 $members] {
    lassign $member kind time name
    puts $channel [format "%s %s %.4f %s" $clock $kind $time $name]
  }
}
close $channel

# Register skew is the spread of insertion over the registers of one clock.
# Macros are reported beside it, because the read budget clocks them early on
# purpose.
dict for {clock members} $sinks {
  lassign [window $members registers] early late early_pin late_pin count
  if {$count == 0} {
    continue
  }
  set skew [expr {$late - $early}]
  set detail [format "%.3f ns over %d registers, %s to %s" $skew $count $early_pin $late_pin]
  if {$clock in $core_clocks} {
    check "$clock register skew" [expr {$skew <= $skew_limit}] [format "%s (at most %.2f ns)" $detail $skew_limit]
  } else {
    puts [format "%-4s %-34s %s" info "$clock register skew" $detail]
  }
  puts [format "%-4s %-34s %.3f to %.3f ns" info "$clock register insertion" $early $late]
  lassign [window $members macros] macro_early macro_late - - macro_count
  if {$macro_count} {
    puts [format "%-4s %-34s %.3f to %.3f ns at %d pins" info "$clock macro insertion" $macro_early $macro_late $macro_count]
  }
  if {$block_name eq "eq_mf"} {
    set channel [open $::env(CHECK_OUT)/insertion_eq_mf_$check_corner.txt w]
    puts $channel "$clock $early $late"
    close $channel
  }
}

# The partition's registers lie behind its clock pin by the partition's own
# insertion, measured in its session at this corner, and the chip's tree must
# bring them into the window of the chip's registers.
if {$block_name eq "savaii_eq"} {
  set partition_file $::env(CHECK_OUT)/insertion_eq_mf_$check_corner.txt
  set members [dict get $sinks CORE_CLK]
  lassign [window $members partition] pin_time - - - pin_count
  lassign [window $members registers] early late
  if {![file readable $partition_file] || $pin_count != 1} {
    check "CORE_CLK skew across the levels" 0 "no partition insertion in $partition_file or no eq_mf clock pin"
  } else {
    lassign [read [open $partition_file]] - inner_early inner_late
    set lowest [expr {min($early, $pin_time + $inner_early)}]
    set highest [expr {max($late, $pin_time + $inner_late)}]
    set skew [expr {$highest - $lowest}]
    check "CORE_CLK skew across the levels" [expr {$skew <= $skew_limit}] \
      [format "%.3f ns, chip registers %.3f to %.3f ns, eq_mf registers %.3f to %.3f ns (at most %.2f ns)" \
      $skew $early $late [expr {$pin_time + $inner_early}] [expr {$pin_time + $inner_late}] $skew_limit]
  }
}

if {$failures} {
  puts "check_targets: $failures checks failed"
  exit 1
}
puts "check_targets: passed"
