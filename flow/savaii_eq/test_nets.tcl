proc ::load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ::centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

set block [ord::get_db_block]

# receive data delay
# In shift mode the receive registers take CORE_CLK through the receive clock
# mux, 3.3 ns after the clock pad at slow in run 23, while the tester drives
# RX_D at the clock edge. The functional constraints time these registers by
# RX_CLK, so the flow's hold repair never sees that hold (-2.95 ns at
# sign-off). Five delay cells behind each RX_D pad add about 3.5 ns at slow and
# 1.5 ns at fast, against 26 ns of functional input budget and 12.3 ns of
# shift setup slack.
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set net [[[$block findInst u_pad_rx_d$bit] findITerm p2c] getNet]
  set loads [::load_pins $net]
  set location [::centre $loads]
  set pins [lmap iterm $loads {get_pins [$iterm getName]}]
  for {set stage 0} {$stage < 5} {incr stage} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins -location $location \
      -buffer_name rx_delay_${bit}_$stage -net_name rx_delayed_${bit}_$stage
  }
}

# ring input delay
# RING_FS and RING_DI reach the ring registers the same way in shift mode,
# through the ring clock mux and its share of the tree, while the functional
# constraints time them by RING_CLK alone: chip run 29 missed shift hold from
# RING_FS by 1.709 ns at slow, 78 endpoints. The same five delay cells stand
# behind each of the two pads, against 50 ns of functional input budget and
# the shift budget of 40 ns.
foreach pad {u_pad_ring_fs u_pad_ring_di} {
  set net [[[$block findInst $pad] findITerm p2c] getNet]
  set loads [::load_pins $net]
  set location [::centre $loads]
  set pins [lmap iterm $loads {get_pins [$iterm getName]}]
  for {set stage 0} {$stage < 5} {incr stage} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins -location $location \
      -buffer_name ${pad}_delay_$stage -net_name ${pad}_delayed_$stage
  }
}

# test mode tree
# TEST_MODE is held by case analysis in every constraint set, so repair never
# buffers it, and the pad drove its 14 clock and reset muxes across the core
# with a 1.6 ns slew at typical (run 23). A buffer beside the pad drives one
# buffer for each quarter of the core that holds loads.
set net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set loads [::load_pins $net]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarters [dict create]
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  set key [expr {[$box xMin] > $middle_x}][expr {[$box yMin] > $middle_y}]
  dict lappend quarters $key $iterm
}
set index 0
dict for {key iterms} $quarters {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $iterms {get_pins [$iterm getName]}] \
    -location [::centre $iterms] -buffer_name test_mode_buffer_$index -net_name test_mode_$index
  incr index
}
set loads [::load_pins $net]
set pad [[$block findInst u_pad_test_mode] findITerm p2c]
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $loads {get_pins [$iterm getName]}] \
  -location [::centre [list $pad]] -buffer_name test_mode_root -net_name test_mode_root
puts "test nets: 50 receive and 10 ring delay cells, test mode tree of [expr {$index + 1}] buffers"
detailed_placement
global_connect
