# sinks beside the registers in the chip's clock latency padding
# (flow/clock_balance.tcl reads them from ::balance_extra_sinks)

# the partition's register insertion, min and max clock tree path of its slow view
proc ::partition_insertion {} {
  set view [open $::env(EQ_MF_VIEWS)/eq_mf_slow.lib]
  set text [read $view]
  close $view
  set insertion {}
  foreach kind {min max} {
    set pattern ${kind}_clock_tree_path
    append pattern {;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
    if {![regexp $pattern $text -> value]} {
      error "partition clock: no ${kind}_clock_tree_path in eq_mf_slow.lib"
    }
    lappend insertion $value
  }
  return $insertion
}

# The latest partition register's insertion behind its clock pin. The view's
# maximum clock tree path read 2.189 ns at slow where check-targets, on the
# partition's final parasitics, read its registers at 2.327 to 2.620 ns (runs
# 55 and 57), so CLOCK_PARTITION_INSERTION, when set, gives the figure
# instead.
proc ::partition_latest {} {
  if {[info exists ::env(CLOCK_PARTITION_INSERTION)] && $::env(CLOCK_PARTITION_INSERTION) ne ""} {
    return $::env(CLOCK_PARTITION_INSERTION)
  }
  return [lindex [::partition_insertion] 1]
}

# The padding's target: the latest register of either level. The chip's tree
# cannot bring the partition's pin earlier than its first node, and its
# registers then trail the chip's (0.4 to 0.55 ns at the tree stage of
# trial run 58), so the chip's registers are padded up to them.
proc ::chip_balance_target {clock file} {
  set ::balance_clock_name $clock
  worst_slack -max
  set latest ""
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [::balance_arrival $pin]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  set pin [::balance_arrival [get_pins u_mf/clk]]
  if {$latest eq "" || $pin eq ""} {
    error "clock balance: no $clock arrival at the registers or at u_mf/clk"
  }
  set partition [expr {$pin + [::partition_latest]}]
  set target [expr {max($latest, $partition)}]
  puts [format "clock balance: latest chip register %.3f ns, latest partition register %.3f ns (pin %.3f ns), target %.3f ns" \
    $latest $partition $pin $target]
  set output [open $file w]
  puts $output $target
  close $output
  return $target
}

# The partition's clock pin counts as a register whose arrival is the pin's
# plus its registers' insertion. With CLOCK_BALANCE_MACROS each SRAM's clock
# pin counts as a register too, at the lead that it has over the median
# register before the pass, so that the macros are padded with the registers
# and the SRAM budgets keep their lead. Trial run 51 padded the registers
# alone, which left the SRAMs 2 ns ahead and FB2's write data at -3.3 ns.
proc ::chip_balance_sinks {clock} {
  set block [ord::get_db_block]
  set partition [$block findInst u_mf]
  set sinks [list [list [$partition findITerm clk] [::partition_latest]]]
  if {![info exists ::env(CLOCK_BALANCE_MACROS)] || !$::env(CLOCK_BALANCE_MACROS)} {
    return $sinks
  }

  set ::balance_clock_name $clock
  worst_slack -max
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [::balance_arrival $pin]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  set times [lsort -real $times]
  set median [lindex $times [expr {[llength $times] / 2}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $inst eq $partition} continue
    set iterm [$inst findITerm A_CLK]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "clock balance: no A_CLK pin on [$inst getName]"
    }
    set arrival [::balance_arrival [get_pins [$inst getName]/A_CLK]]
    if {$arrival eq ""} {
      error "clock balance: no $clock arrival at [$inst getName]/A_CLK"
    }
    lappend sinks [list $iterm [expr {$median - $arrival}]]
    puts [format "clock balance: %s/A_CLK at %.3f ns, %.3f ns ahead of the median register" \
      [$inst getName] $arrival [expr {$median - $arrival}]]
  }
  return $sinks
}
