# rebuffer chains
# Repair strings single-fanout rebuffer cells into chains on some paths and
# then stops on them: after the chip's clock tree (run 20) a 27-cell chain of
# sg13g2_buf_1 in a 40 um patch added 3.3 ns to the worst path, -2.22 ns at
# the slow corner. A chain of three or more such cells is removed by name once
# repair has run. remove_buffers with no names strips every buffer, so the list
# is checked first.
proc ::rebuffer_chain_names {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set sinks 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks != 1 || [llength [$input getBTerms]]} continue
    if {![string match rebuffer* [$source getName]] || ![string match sg13g2_buf_* [[$source getMaster] getName]]} continue
    dict set next [$source getName] $name
    dict set has_previous $name 1
  }
  set names {}
  dict for {head -} $next {
    if {[dict exists $has_previous $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  return $names
}

proc ::remove_rebuffer_chains {min_length} {
  set names [::rebuffer_chain_names $min_length]
  puts "rebuffer chains: [llength $names] cells in chains of $min_length or more"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}
