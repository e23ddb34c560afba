# cells of a frozen database in the repair passes of an ECO
# ECO_FROZEN_CELLS names a file, written by the ECO's insertion stage, that
# lists the frozen database's cells, one a line. Such a cell keeps its master
# and its place: in run 61 the partition ECO's setup pass upsized two frozen
# cells (_25489_, _25491_) and legalization moved them by 1.92 and 0.48 um,
# which the frozen placement check rejects. Without the variable the procs
# return nothing and check nothing, as at the chip.

# the frozen cells that are still in the database, name to instance
proc frozen_cells {block} {
  set cells [dict create]
  if {![info exists ::env(ECO_FROZEN_CELLS)]} {
    return $cells
  }
  set stream [open $::env(ECO_FROZEN_CELLS)]
  set listed 0
  foreach name [split [read $stream] \n] {
    if {$name eq ""} continue
    incr listed
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set cells $name $inst
    }
  }
  close $stream
  if {$listed == 0} {
    error "eco: $::env(ECO_FROZEN_CELLS) lists no cells"
  }
  puts "eco: [dict size $cells] of $listed frozen cells in the database keep their masters and places"
  return $cells
}

# the frozen cells' masters, name to master
proc frozen_masters {cells} {
  set masters [dict create]
  dict for {name inst} $cells {
    dict set masters $name [[$inst getMaster] getName]
  }
  return $masters
}

# an error when a repair changed a frozen cell's master
proc frozen_unchanged {cells masters} {
  set changed {}
  dict for {name inst} $cells {
    set now [[$inst getMaster] getName]
    if {$now ne [dict get $masters $name]} {
      lappend changed "$name ([dict get $masters $name] to $now)"
    }
  }
  if {[llength $changed]} {
    error "eco: [llength $changed] frozen cells resized: [join [lrange $changed 0 9] {, }]"
  }
}
