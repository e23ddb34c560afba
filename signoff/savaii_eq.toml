include = "signoff/savaii_eq.limits.toml"
design = "design.json"

# flow work folder, -D work=... for a run kept elsewhere
[vars]
work = "build/flow"
stage = "6_final"

[files]
synth = "$work/savaii_eq/results/ihp-sg13g2/savaii_eq/base/1_2_yosys.v"
odb = "$work/savaii_eq/results/ihp-sg13g2/savaii_eq/base/$stage.odb"
gds = "$work/savaii_eq/results/ihp-sg13g2/savaii_eq/base/6_final.gds"

# the kit's corners, with the pad cells' Liberty beside the standard cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/savaii_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/savaii_eq_shift.sdc"]

[timing]
max_fanout = 8

# the output registers' launch clock, the inverse of OUT_CLK
[[timing.clock]]
name = ["OUT_LAUNCH"]
modes = ["func"]
period_ns = 87.2724
uncertainty_ns = [0.05, 0.22]

# the asynchronous clocks take the core clock's uncertainty
[[timing.clock]]
name = ["RX_CLK", "RING_CLK"]
modes = ["func"]
uncertainty_ns = [0.05, 0.22]

# scan shift, and every other data port clocked by CORE_CLK in that mode
[[timing.port]]
name = ["RX_D*", "SCAN_EN", "RING_FS", "RING_DI"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["EQ_SOFT*", "OUT_VALID", "SEG_SYNC", "FIELD_SYNC", "OUT_CLK", "RING_DO"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# the remaining outputs drive the same board load as the soft symbols
[[timing.port]]
name = ["RING_DO", "LOCK", "ALARM"]
modes = ["func", "shift"]
load_ff = 10000.0

# board load beyond the output pads' Liberty limit, inside their tables
[[timing.macro_pin]]
name = ["u_pad_eq_soft*/pad", "u_pad_out_valid/pad", "u_pad_seg_sync/pad", "u_pad_field_sync/pad", "u_pad_out_clk/pad", "u_pad_ring_do/pad", "u_pad_lock/pad", "u_pad_alarm/pad"]
reason = "the board's 10 pF exceeds the pads' max_capacitance, while their delay tables reach 30 pF"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "eq_mf"
lef = "$work/eq_mf/results/ihp-sg13g2/eq_mf/base/eq_mf.lef"
gds = "$work/eq_mf/results/ihp-sg13g2/eq_mf/base/6_final.gds"
lib = { slow = "$work/eq_mf/results/ihp-sg13g2/eq_mf/base/eq_mf_slow.lib", typical = "$work/eq_mf/results/ihp-sg13g2/eq_mf/base/eq_mf_typ.lib", fast = "$work/eq_mf/results/ihp-sg13g2/eq_mf/base/eq_mf_fast.lib" }

[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0 }
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after placement"

[[inserted]]
hold = { "u_mf/scan_in" = 0 }
stage = "layout"
reason = "the chains stitched after placement drive the partition's scan_in pins, which the RTL ties low; with scan_en low they reach only the partition's SCD pins, and its own equiv and rtl pass with them free"

# scan lock-up latches, placed where a chain changes clock root or edge
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lock-up latches between chain segments of different clock roots, added with the chains"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.ring_wr_gray", "u_rx.u_fifo.ring_wr_bin[2]"]
reason = "the receive ring's write pointer in Gray code (the binary MSB is the Gray MSB, merged by synthesis), through eq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_frame.request_toggle", "u_ring.u_access.ack_toggle", "u_ring.u_access.core_ready"]
reason = "ring access handshake: request and acknowledge toggles and the core side's ready level, each through eq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rx.u_fifo.ring"]
to = ["u_rx.u_fifo.entries"]
reason = "receive ring words are taken only behind the synchronized write pointer, one core cycle after it shows them, and are rewritten four samples later, so they are stable when taken"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_frame.command_write", "u_ring.u_frame.command_data", "u_ring.u_frame.command_addr"]
to = ["u_ring.u_access.dreg_we", "u_ring.u_access.dreg_wdata", "u_ring.u_access.access_addr"]
reason = "the command is held from the request toggle until its acknowledge, and the core side takes it behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_access.response_data"]
to = ["u_ring.u_frame.command_data"]
reason = "the response is held from before the acknowledge toggle until the next request, and the ring side takes it behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["RING_RST_N"]
to = ["u_clkrst.u_ring_core_reset.stage1", "u_clkrst.u_ring_core_reset.stage2", "u_clkrst.u_ring_reset.stage1", "u_clkrst.u_ring_reset.stage2"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through eq_reset_sync in the ring and core domains. Three kinds of register that RST_N alone resets take data from registers that it clears at any time, which this check does not judge: u_clkrst.u_ring_core_sync.stage1 from u_clkrst.u_ring_core_reset.stage2, the first stage of the eq_sync that gives the core side's access logic the ring reset as a synchronous clear (ring_clear_n), which feeds only its second stage; u_ring.u_access.u_request_sync.stage1 from u_ring.u_frame.request_toggle, the first stage of the request's eq_sync, for which the clear is one more change of an asynchronous input, and request_delay, cleared by ring_clear_n over as many stages, keeps that change from starting an access; u_ring.u_frame.command_addr, command_data and command_write from u_ring.u_frame.busy, shift_word, ack_seen and u_ready_sync.q, which a clear inside a RING_CLK edge's setup window can leave wrong or metastable, while the core side takes the command at the fifth or sixth core edge (at most 44 ns) after the ring edge that loaded it, before the next ring edge (100 ns); after the clear ready_level holds the frame logic until the core side reports again, the next accept loads the command again on the edge that toggles its request, and command_valid, cleared with the rest, keeps the command out of the response until then"

[[crossing]]
scheme = "reset"
from = ["RST_N", "u_ring.u_regs.ctrl"]
modes = ["func"]
reason = "chip reset and the CTRL soft resets, released through eq_reset_sync in each domain"

[[crossing]]
scheme = "static"
from = ["u_mf.reg_rdata[12]", "u_mf.reg_rdata[13]", "u_mf.reg_rdata[14]", "u_mf.reg_rdata[15]"]
reason = "bits 15:12 of the partition's read data are tied low inside it"

[[crossing]]
scheme = "other"
from = ["u_rx.*"]
to = ["u_mf.scan_in"]
modes = ["func"]
reason = "scan chains ordered by placement pass from receive registers into the partition's scan inputs, which reach only its scan flops' SCD; SCAN_EN is held low in this mode, so no data crosses there"

# test mode
[[crossing]]
scheme = "other"
from = ["RST_N", "RING_RST_N"]
modes = ["shift"]
reason = "in test mode the reset bypass takes RST_N to every register's clear; the tester holds it high through shift and capture"
