# the flow's constraints for the chip: the functional ones with SCAN_EN left
# free, so that it gets a buffer tree and the shift paths get hold repair.
# Sign-off holds it by case analysis in each mode. The flow reads this from the
# project's root.
set ::scan_enable_free 1
source constraints/savaii_eq_func.sdc

# scan enable into the other domains
# in shift mode the RX, ring and output registers run on CORE_CLK at 50 ns, and
# sign-off times SCAN_EN there. Against RX_CLK, RING_CLK and OUT_LAUNCH it has
# no meaning, so the flow does not repair those paths.
set_false_path -from [get_ports SCAN_EN] -to [get_clocks {RX_CLK RING_CLK OUT_LAUNCH}]

# scan inputs into core registers
# RX_D reaches a CORE_CLK register only through a scan data pin, where a chain
# whose band holds no receive register starts on a core register. With
# SCAN_EN free, the flow would time that as an RX_CLK crossing of 7.27 ns
# behind the 17.5 ns input delay, 16 ns short, and spend its repair on it.
# Sign-off times the scan inputs in shift mode and cuts them in functional mode.
set_false_path -setup -from [get_ports {RX_D[*]}] -to [get_clocks CORE_CLK]

# outputs against the forwarded clock, setup
# The flow loads the slow and the fast corner in one session, and the
# forwarded clock's latency then mixes them: after the chip's clock tree
# (run 20) EQ_SOFT read -2.50 ns with both loaded and +2.21 ns with the slow
# corner alone, and repair at global routing spent its rounds on it. Once the
# tree is built the flow therefore leaves these setup paths alone; sign-off,
# and make timing-savaii_eq, time them one corner at a time. Their hold checks
# stay.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_false_path -setup -to [get_ports {EQ_SOFT[*] OUT_VALID SEG_SYNC FIELD_SYNC}]
}
