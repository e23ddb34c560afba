# load and slew repair on a routed database, at one corner with extracted
# parasitics
# A driver whose routed net loads it beyond its Liberty limit gets a buffer
# (LOAD_BUFFER_CELL) beside its pin that takes over all of its loads, so that
# the driver sees only the short wire to that buffer. After the slew stage's
# repair_design, sign-off still read 23 drivers over their limit at slow in
# run 35, FB2's A_DOUT[48] at 128.8 fF against the SRAM's 64 fF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
source [file join [file dirname [info script]] eco_route.tcl]

# The SRAMs' Liberty puts its max_capacitance (0.064 pF) on the A_DOUT bus,
# which this STA does not carry to the bus's bits: in run 50 FB2's
# A_DOUT[27] drove 70 fF in the chip's last load pass with no violation
# reported, and sign-off read 69.55 fF against 64. Each bus limit of the
# libraries loaded is therefore set on the bits of every instance.
# LOAD_CAP_FACTOR (1 unless set) scales every capacitance limit, the output
# pins' of the standard cells (their own max_capacitance, else the library's
# default_max_capacitance) as well as the buses', so that the pass leaves a
# margin for the stages after it. In run 55 FB2's A_DOUT[40] and the
# correlator's cap_prev[9] met their limits in the chip's last load pass and
# sign-off read 66.52 fF against 64 and 301.3 fF against 300, after the
# legalization and antenna stages had changed their wires.
set factor [expr {[info exists ::env(LOAD_CAP_FACTOR)] ? $::env(LOAD_CAP_FACTOR) : 1.0}]
if {$factor <= 0 || $factor > 1} {
  error "load buffer: LOAD_CAP_FACTOR $factor is not in (0, 1]"
}
set bus_limits 0
set pin_limits 0
foreach library $::env(LIB_FILES) {
  set stream [open $library]
  set text [read $stream]
  close $stream
  if {![regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> master]} {
    error "load buffer: no cell in $library"
  }
  foreach {-> bus limit} [regexp -all -inline \
      {bus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.]+)} $text] {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      set bit [format {/%s\[[0-9]+\]$} $bus]
      foreach pin [get_pins -quiet [get_full_name $instance]/${bus}*] {
        if {![regexp $bit [get_full_name $pin]]} continue
        sta::set_pin_capacitance_limit $pin max [expr {$limit * $factor}]
        incr bus_limits
      }
    }
  }
  if {$factor == 1} continue
  # every cell's output pins, from the pin group's own attributes, which
  # stand before its first nested group
  set default {}
  regexp {default_max_capacitance\s*:\s*([0-9.]+)} $text -> default
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text]
  lappend starts [list [string length $text] [string length $text]]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set body [string range $text [lindex $starts $i 0] [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]]
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $body -> cell_name
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $cell_name"]
    if {[llength $instances] == 0} continue
    foreach {-> name attributes} [regexp -all -inline {\mpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{([^\}]*)} $body] {
      if {![regexp {direction\s*:\s*"?output"?} $attributes]} continue
      if {![regexp {max_capacitance\s*:\s*([0-9.]+)} $attributes -> limit]} {
        if {$default eq ""} continue
        set limit $default
      }
      foreach instance $instances {
        set pin [get_pins -quiet [get_full_name $instance]/$name]
        if {[llength $pin] != 1} continue
        sta::set_pin_capacitance_limit $pin max [expr {$limit * $factor}]
        incr pin_limits
      }
    }
  }
}
puts "load buffer: bus capacitance limits set on $bus_limits pins"
puts "load buffer: limits scaled by $factor, output pin limits set on $pin_limits pins"

set cell $::env(LOAD_BUFFER_CELL)
set report $::env(REPORTS_DIR)/eco_load_before.rpt
report_check_types -max_capacitance -max_slew -violators > $report
set violations [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
puts [format "before: setup wns %.3f ns, %d load and %d slew violations" [worst_slack -max] \
  [sta::max_capacitance_violation_count] [sta::max_slew_violation_count]]

# the report's lines name the pin, its limit, its value and the slack. A pin
# over its slew limit is on a net whose wire is too long for its driver, as
# sg13g2_o21ai_1 driving 180 fF of wire on u_dfe.u_fb.mem_din[188] in trial
# run 40 (2.76 ns at slow against 2.507), so the buffer goes
# beside that net's driver rather than at the pin.
set drivers {}
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend drivers $name
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] == 1} {
      set name [get_full_name $driver]
    }
  }
  lappend drivers $name
}
close $stream
if {[llength $drivers] == 0 && $violations > 0} {
  error "load buffer: $violations violations, but none read from $report"
}

eco_route_start
set added {}
set n 0
foreach name [lsort -unique $drivers] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
    puts "load buffer: $name left alone, not one output pin"
    continue
  }
  # a pad's own pin drives the board, whose load sign-off takes from the pad's
  # tables ([[timing.macro_pin]]), and the net to a port stays as it is
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isPad]} {
    puts "load buffer: $name left alone, a pad's pin"
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[llength [get_ports -quiet -of_objects $net]] > 0} {
    puts "load buffer: $name left alone, its net reaches a port"
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 0} continue
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set before [get_property $pin slack_max]
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name load_buffer_[incr n]_ -net_name load_net
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]
  lappend added [get_full_name [get_cells -of_objects $driver]]
  puts [format "load buffer: %s, %d loads, slack %.3f ns before" $name [llength $loads] $before]
}
puts "load buffer: [llength $added] buffers added"
puts [format "after, placement estimate for new nets: setup wns %.3f ns, %d load and %d slew violations" \
  [worst_slack -max] [sta::max_capacitance_violation_count] [sta::max_slew_violation_count]]
eco_route_finish $added load
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
