# tie cells at their macro pins
# The placer left the tie cells of the SRAMs' unused BIST, delay and mask
# inputs in the equalizer's region wherever their group pulled them: FB2's
# 146 ties stood west of FB1 at x 1,764 um on average (run 22), so each of
# their nets crossed both feedback columns, 146 of the 200 wires over them,
# and FB0's stood 300 um away across the DFE channel. Each tie whose loads are
# pins of one macro is put just outside that macro's pin edge, level with its
# first pin, and the legalizer then finds it a site.
set block [ord::get_db_block]
set gap [ord::microns_to_dbu 2.0]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  set macros [lsort -unique [lmap iterm $loads {[$iterm getInst] getName}]]
  set macro [[lindex $loads 0] getInst]
  if {[llength $macros] != 1 || ![[$macro getMaster] isBlock]} continue

  set outline [$macro getBBox]
  set pin [[lindex $loads 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set distances [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
    [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
  switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
    0 { set x [expr {[$outline xMin] - $gap - $width}] }
    1 { set x [expr {[$outline xMax] + $gap}] }
    2 { set y [expr {[$outline yMin] - $gap - $height}] }
    3 { set y [expr {[$outline yMax] + $gap}] }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "tie cells moved to their macro pins: $moved"
detailed_placement
check_placement
