# pin sides
# At the chip, the feedback macros stand in columns 784.5 um long in front of
# the east edge, from the partition's bottom up, and their TopMetal1 straps
# leave no Metal5 track over them. East pins level with the first column sent
# the equalizer's nets across it (1,539 overflowed edges at the chip's global
# route), so the east pins sit above the columns, from EAST_PINS_FROM to
# EAST_PINS_TO um over the partition's bottom edge.
set_io_pin_constraint -region left:* -pin_names {seq_slot[*] seq_start smp_valid smp_i[*] smp_q[*] ctl_field_sync scan_in[*]}
set_io_pin_constraint -region right:$::env(EAST_PINS_FROM)-$::env(EAST_PINS_TO) -pin_names {mf_valid mf_i[*] mf_q[*] reg_* ctl_shadow_ready ctl_live_bank ctl_live_valid ctl_shadow_pending scan_out[*] clk rst_n scan_en test_mode}
