# placement fences
# The partition leaves the south channel and the north strip as the only ways
# between the west and the east of the core, and the placer spread the feedback
# filter and the correlator over both, so that their nets overflowed the south
# channel and were routed through the pad ring. The equalizer's registers and
# their cones therefore stay between the partition and FB2 above the south
# channel, and the channel estimator's in the south band.
set block [ord::get_db_block]
set core [$block getCoreArea]
set partition [[find_instance_of eq_mf] getBBox]

proc cone {registers} {
  set seen [dict create]
  set cells $registers
  set work $registers
  foreach inst $registers {
    dict set seen [$inst getName] 1
  }
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $seen [$source getName]]} continue
      dict set seen [$source getName] 1
      set master [$source getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master isPad]} continue
      lappend cells $source
      lappend work $source
    }
  }
  return $cells
}

proc fence {name boxes cells} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells" $name [llength $cells]]
}

# registers of each unit
# The tap loader (u_chest.u_load) reads EST and stays with the estimator. Left
# free, it lay between EST and the register ring along the output strip east
# of FB2 (trial run 61e, x = 1,800 to 2,100 um, y = 600 to 1,400 um), where
# its nets took 104 of the global route's 279 overflow edges and FB2's write
# data had to pass it.
set equalizer {}
set estimator {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  switch -glob -- [$inst getName] {
    u_dfe.* { lappend equalizer $inst }
    u_chest.* { lappend estimator $inst }
  }
}

# a cell in both cones stays with the equalizer
set equalizer [cone $equalizer]
set taken [dict create]
foreach inst $equalizer {
  dict set taken [$inst getName] 1
}
set estimator [lmap inst [cone $estimator] {
  if {[dict exists $taken [$inst getName]]} continue
  set inst
}]

# The equalizer's region ends at FB2, whose far side only Metal5 crosses: with
# the strip beyond it in the region, the placer split the feedback taps
# between both sides of FB1 and FB2, and the global route overflowed by 3,912
# edges over the pair and out through the pad ring (run 22, first placement).
# The estimator's region runs to the core's east edge. Each placement blockage
# counts in full as fixed area in every region (GPL-0017), so that the placer
# saw the estimator's region of run 21 81.8% full where its cells take 48% of
# the free area.
set east [expr {[$partition xMax] + [ord::microns_to_dbu $::env(PARTITION_CHANNEL)] / 2}]
set fb2 [[find_macro *u_fb2.u_mem] getBBox]
fence equalizer [list [list $east [$partition yMin] [$fb2 xMax] [$core yMax]]] $equalizer
fence estimator [list [list [$core xMin] [$core yMin] [$core xMax] [$partition yMin]]] $estimator
