source flow/fastroute.tcl

# pad ring
# The I/O cells carry their supply rails along the ring on Metal3 to Metal5 as
# pins, which the global router does not count against its capacity, and the
# band outside them looks empty to it. In the routed repair of run 63 the
# incremental global route sent repaired nets of the correlator, scan links
# among them, round the die through the ring and the band, and the detailed
# router stalled at about 1,100 shorts with IOVDD and IOVSS. Those layers are
# blocked from the die edge to 2 um short of the ring's inner edge, where the
# pads' pins lie. A layer adjustment over the I/O cells alone left the
# detailed router's first count as it was (9,007). The blockages are made
# once and stay in the database.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set made 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] \
      || [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
    set made 1
    break
  }
}

# inner edge of the ring on each side
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] west south east north
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin]} { set west [expr {max($west, [$box xMax])}] }
  if {[$box xMin] >= [$core xMax]} { set east [expr {min($east, [$box xMin])}] }
  if {[$box yMax] <= [$core yMin]} { set south [expr {max($south, [$box yMax])}] }
  if {[$box yMin] >= [$core yMax]} { set north [expr {min($north, [$box yMin])}] }
}
set edge [ord::microns_to_dbu 2]
set bands [list \
  [list [$die xMin] [$die yMin] [expr {$west - $edge}] [$die yMax]] \
  [list [expr {$east + $edge}] [$die yMin] [$die xMax] [$die yMax]] \
  [list [$die xMin] [$die yMin] [$die xMax] [expr {$south - $edge}]] \
  [list [$die xMin] [expr {$north + $edge}] [$die xMax] [$die yMax]]]
if {!$made} {
  foreach band $bands {
    foreach layer {Metal3 Metal4 Metal5} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$band
    }
  }
  puts [format "pad ring: Metal3 to Metal5 blocked outside %.2f, %.2f, %.2f, %.2f um" \
    [ord::dbu_to_microns [expr {$west - $edge}]] [ord::dbu_to_microns [expr {$south - $edge}]] \
    [ord::dbu_to_microns [expr {$east + $edge}]] [ord::dbu_to_microns [expr {$north + $edge}]]]
}
