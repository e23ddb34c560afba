# port budgets count from the built tree, so the constraints are read again;
# reading them redefines the clocks as ideal, so they are propagated again
# before repair
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# early clock for wide gated trees
# the tree builder balances a gated branch only up to its gate, so a gate with
# a wide tree below it clocks its registers late (the DFE ring gate by 1.1 ns).
# such a gate takes its clock from a buffer higher up the tree instead, by as
# much as its registers are late against the median register
proc ::clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[::clock_sinks $next]
      }
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc ::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set arrivals [lsort -real [lmap pin [all_registers -clock CORE_CLK -clock_pins] {::arrival $pin}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set block [ord::get_db_block]
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set registers [lmap pin [::clock_sinks [[$gate findITerm GCLK] getNet]] {::arrival $pin}]
  if {![llength $registers]} continue
  set late [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $median}]
  if {$late < 0.5} continue

  set clock [$gate findITerm CLK]
  set target [expr {[::arrival [get_pins [$gate getName]/CLK]] - $late}]
  set net [$clock getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match sg13g2_buf* [[[$upper_driver getInst] getMaster] getName]]} break
    if {[llength [$upper getITerms]] > 8} break
    set net $upper
    if {[::arrival [get_pins [$driver getName]/A]] <= $target} break
  }
  if {$net ne [$clock getNet]} {
    $clock disconnect
    $clock connect $net
    puts [format "clock gate %s: registers %.2f ns late, clock taken from %s" [$gate getName] $late [$net getName]]
  }
}
estimate_parasitics -placement

repair_timing_helper
source flow/savaii_eq/chains.tcl
::remove_rebuffer_chains 3
detailed_placement
global_connect
