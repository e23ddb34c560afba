yosys -import

set root [file dirname [file dirname [file normalize [info script]]]]
set netlist $::env(EQUIV_NETLIST)
set timeout [expr {[info exists ::env(EQUIV_TIMEOUT)] ? $::env(EQUIV_TIMEOUT) : 600}]
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set stdcells $cells/sg13g2_stdcell_typ_1p20V_25C.lib

proc bit_base {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

proc listed {selection} {
  set names {}
  foreach line [split [tee -q -s result.string select -list {*}$selection] \n] {
    lappend names [lindex [split $line /] 1]
  }
  return $names
}

proc union {module names {literal 0}} {
  set patterns {}
  foreach name $names {
    if {$literal} {
      set name [string map {\[ \[\[\]} $name]
    } else {
      set name [bit_base $name]
    }
    lappend patterns $module/w:$name
  }
  set patterns [lsort -unique $patterns]
  return [list {*}$patterns {*}[lrepeat [expr {[llength $patterns] - 1}] %u]]
}

# rtl
set srams {}
foreach size {64x64 256x64 256x32} {
  lappend srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_liberty -lib $stdcells $cells/sg13g2_io_typ_1p2V_3p3V_25C.lib {*}$srams

set design [open $root/design.json]
regexp {"files":\s*\[([^\]]*)\]} [read $design] - patterns
close $design
set sources {}
foreach pattern [regexp -all -inline {[^", \n]+} $patterns] {
  lappend sources {*}[lsort [glob $root/$pattern]]
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --threads 1 --top savaii_eq --blackboxed-module eq_mf {*}$sources
hierarchy -top savaii_eq
yosys proc
flatten
opt_clean
yosys rename savaii_eq gold

# netlist
read_liberty -overwrite -ignore_miss_func $stdcells
read_verilog $netlist
yosys rename savaii_eq gate

# cut points
set gold_cuts [listed [list {gold/t:$*ff*} gold/t:RM_* gold/t:eq_mf gold/t:sg13g2_* %u %u %u %co1 gold/w:* %i]]
set gate_cuts {}
foreach name [listed [list gate/t:RM_* gate/t:eq_mf gate/t:sg13g2_IOPad* gate/t:sg13g2_slgcp_* %u %u %u %co1 gate/w:* %i]] {
  lappend gate_cuts $name $name
}

# a flop keeps one register's name on the instance and may take another
# on its output net, so both are tried against the rtl
set text [open $netlist]
set flops [regexp -all -inline {sg13g2_s?dfr\w*\s+\\?(\S+)\s*\(([^;]*)\);} [read $text]]
close $text
foreach {- instance pins} $flops {
  regexp {\.Q\(\\?(\S+)\s*\)} $pins - net
  regsub {\$_[A-Z0-9_]+_$} $instance {} instance
  lappend gate_cuts $instance $net
  if {$net ne $instance} {
    lappend gate_cuts $net $net
  }
}

set targets {}
foreach side {i q} {
  for {set bit 0} {$bit < 17} {incr bit} {
    lappend targets u_dfe.u_ff.update_step_$side\[$bit\]
  }
  lappend targets u_dfe.u_ff.update_carry_$side
}

# synthesis merged these rtl registers into a register of equal next state
# that leaves neither name in the netlist, so each is paired with the
# survivor once the rtl itself proves the two equal
set twins {
  u_dfe.u_ff.step_here[2] u_dfe.u_fb.lms_load
  u_dfe.u_ff.step_here[3] u_dfe.u_fb.sum_first
}

# twins in the rtl
copy gold twins
select -set twin_keep {*}[union twins $twins] %ci1:+\[Q\]
delete {twins/t:$*ff*} @twin_keep %d
delete twins/t:RM_* twins/t:eq_mf twins/t:sg13g2_*
setattr -set keep 1 @twin_keep
delete -output twins
opt_clean -purge twins
async2sync twins

set twin_proofs {}
foreach {name twin} $twins {
  lappend twin_proofs -prove $name $twin
}
set report [tee -q -s result.string sat -seq 2 -prove-skip 1 {*}$twin_proofs -timeout $timeout twins]
set twins_proved [regexp {SAT proof finished - no model found: SUCCESS!} $report]
foreach {name twin} $twins {
  puts "$name = $twin in rtl [expr {$twins_proved ? {proved} : {not proved}}]"
}

# miter
select -set gold_keep {*}[union gold $targets] %ci1:+\[Q\]
select -set gate_keep {*}[union gate $targets 1] %ci1:+\[Q\]
delete {gold/t:$*ff*} @gold_keep %d
delete gate/t:sg13g2_*df* @gate_keep %d
delete gold/t:RM_* gold/t:eq_mf gold/t:sg13g2_* gate/t:RM_* gate/t:eq_mf gate/t:sg13g2_IOPad* gate/t:sg13g2_slgcp_*
setattr -set keep 1 @gold_keep @gate_keep
delete -output gold gate
flatten gate
delete {t:$scopeinfo}
opt_clean gold gate
miter -equiv gold gate miter
flatten miter
async2sync miter

# register pairs
set present {}
foreach name [listed miter/w:*] {
  dict set present $name 1
}
proc present {name} {
  global present
  return [expr {[dict exists $present $name] || [dict exists $present [bit_base $name]]}]
}

# a gate net paired with two rtl registers would assume an unproved merge
set pairs {}
foreach {name net} $gate_cuts {
  if {$name ni $targets && ($name in $gold_cuts || [bit_base $name] in $gold_cuts) && [present gold.$name] && [present gate.$net]} {
    dict lappend pairs $net $name
  }
}
foreach {name twin} $twins {
  dict lappend pairs $twin $name
}
set assumptions {}
set merges {}
set shown {}
dict for {net names} $pairs {
  set names [lsort -unique $names]
  if {[llength $names] > 1} {
    lappend merges "$net ([join $names {, }])"
  }
  foreach name $names {
    lappend assumptions -set gold.$name gate.$net
    lappend shown gold.[bit_base $name]
  }
}
set shown [join [lsort -unique $shown] ,]
puts "[dict size $pairs] register pairs, [llength $merges] unproved merges"
foreach merge $merges {
  puts "unproved merge: $merge"
}

# next state of every target
set proved 0
set failed 0
set undecided 0
foreach name $targets {
  set report [tee -q -s result.string sat -seq 2 -prove-skip 1 {*}$assumptions -prove gold.$name gate.$name -timeout $timeout -show $shown,gold.$name,gate.$name -show-inputs miter]
  if {[regexp {SAT proof finished - no model found: SUCCESS!} $report]} {
    incr proved
    puts "$name proved"
  } elseif {[regexp {SAT proof finished - model found: FAIL!} $report]} {
    incr failed
    puts "$name failed"
    regexp {\n  Time Signal Name.*} $report table
    puts [regsub -all -line {^  init .*\n} $table {}]
  } else {
    incr undecided
    puts "$name undecided"
  }
}
puts "next state: $proved proved, $failed failed, $undecided undecided of [llength $targets]"

if {!$twins_proved || [llength $merges] || $proved != [llength $targets]} {
  exit 1
}
