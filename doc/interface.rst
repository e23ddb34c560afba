Savaii-EQ interface
===================

This document gives what is seen at the chip's pads, at the partition's ports
and at the registers, fully enough to verify from. Equations and unit timing
are in the specification.

Chip ports
----------

.. table:: Signal pads

   ============== ===== ============ ==========================================================
   port           dir   clock        function
   ============== ===== ============ ==========================================================
   RX_CLK         in    (clock)      symbol clock forwarded with RX_D, up to 11.4 MHz
   RX_D[9:0]      in    RX_CLK       I on the rising edge, Q on the falling edge; scan in [7:0]
   CORE_CLK       in    (clock)      137.5 MHz, 20 MHz in shift mode
   RST_N          in    async        chip reset, low active
   SCAN_EN        in    CORE_CLK     scan shift enable
   TEST_MODE      in    static       test mode (scan clocks and reset bypass)
   EQ_SOFT[9:0]   out   OUT_CLK      soft symbol; scan out [7:0] while TEST_MODE is high
   OUT_VALID      out   OUT_CLK      EQ_SOFT carries a new symbol this period
   SEG_SYNC       out   OUT_CLK      symbol is the first segment sync symbol of a segment
   FIELD_SYNC     out   OUT_CLK      symbol is the first symbol of the field sync segment
   OUT_CLK        out   (clock)      CORE_CLK divided by 12
   RING_CLK       in    (clock)      register ring clock, 10 MHz
   RING_RST_N     in    async        ring reset, low active
   RING_FS        in    RING_CLK     ring frame sync, high with the last bit of a frame
   RING_DI        in    RING_CLK     ring data in
   RING_DO        out   RING_CLK     ring data out
   LOCK           out   static       segment sync locked and a filter live
   ALARM          out   static       a sticky alarm bit is set
   ============== ===== ============ ==========================================================

Port timing
~~~~~~~~~~~

.. table:: Port budgets, functional mode

   ========================================== ==================================================================
   ports                                      timing
   ========================================== ==================================================================
   RX_D against both RX_CLK edges             input delay 2.0 ns min, 17.5 ns max
   EQ_SOFT, OUT_VALID, SEG_SYNC, FIELD_SYNC   output delay 0 ns min, 39 ns max against OUT_CLK at its pin, 10 pF
   OUT_CLK                                    10 pF
   RING_FS, RING_DI against RING_CLK          input delay 0 ns min, 50 ns max
   RING_DO against RING_CLK                   output delay 0 ns min, 45 ns max
   ========================================== ==================================================================

The remaining budgets (RST_N, RING_RST_N, TEST_MODE, SCAN_EN, LOCK, ALARM and
the scan ports) are derived in the specification.

Receive interface
~~~~~~~~~~~~~~~~~

Every RX_CLK period carries one complex sample. There is no valid signal, so
the demodulator stops RX_CLK when it has no symbols. The chip accepts up to
11.458 MSym/s. A faster stream overflows the RX FIFO, which drops samples and
raises ALARM.

Output interface
~~~~~~~~~~~~~~~~

EQ_SOFT, OUT_VALID, SEG_SYNC and FIELD_SYNC change on the falling edge of
OUT_CLK and are sampled on its rising edge. OUT_VALID is high for exactly one
OUT_CLK period for each soft symbol, and the flags are only meaningful while
OUT_VALID is high. At an input rate R the output delivers R symbols a second on
average, with OUT_VALID low in the periods that follow bubbles.

RST_N or a core soft reset clears EQ_SOFT, OUT_VALID, SEG_SYNC and FIELD_SYNC
and drives OUT_CLK low at once, in whichever slot it starts, so the OUT_CLK
high phase in progress can end early. After the release OUT_CLK rises again at
the start of slot 3 with a whole high phase.

Partition ports (eq_mf)
-----------------------

Every port of the partition except the scan ports is registered inside it.
Every input is driven by a register at the chip level, and every output is
captured by one. ``scan_en`` drives the clock gates' test enable directly.

.. table:: eq_mf ports

   ===================== ======= ========= ===================================================================
   port                  dir     width     function
   ===================== ======= ========= ===================================================================
   clk                   in      1         CORE_CLK
   rst_n                 in      1         core datapath reset, released synchronously
   scan_en, test_mode    in      1, 1      scan controls
   scan_in, scan_out     in, out 8, 8      one segment of each scan chain (scan_out tied low before insertion)
   seq_slot              in      4         chip slot number, 0 to 11
   seq_start             in      1         high in chip slot 0
   smp_valid             in      1         symbol frame, held for slots 0 to 11
   smp_i, smp_q          in      10, 10    sample of the symbol frame
   mf_valid              out     1         one-cycle pulse at chip slot 11 of F(n) + 1
   mf_i, mf_q            out     12, 12    m[n], held until the next pulse
   reg_req               in      1         register request, held until acknowledged
   reg_we                in      1         write
   reg_addr              in      12        address within 0x1000 to 0x1FFF
   reg_wdata             in      16        write data
   reg_rdata             out     16        read data, valid with reg_ack
   reg_ack               out     1         one-cycle pulse, the access is complete
   ctl_field_sync        in      1         the frame's sample carries the field-sync flag, with smp_valid
   ctl_shadow_ready      in      1         one-cycle pulse, the shadow bank is loaded
   ctl_live_bank         out     1         bank in use, 0 or 1
   ctl_live_valid        out     1         a bank has gone live since reset
   ctl_shadow_pending    out     1         the shadow is marked ready and waits for a field sync
   ===================== ======= ========= ===================================================================

A register request is presented with reg_req high and reg_we, reg_addr and
reg_wdata stable until the cycle of reg_ack. The master drops reg_req in the
cycle after reg_ack or presents its next request then. reg_ack is never
asserted while rst_n is low.

Unit ports at the chip level
----------------------------

Every unit runs on CORE_CLK as ``clk`` except where noted, with the reset
named. Outputs are registered. These names are used by the chip top.

.. table:: eq_seq

   ============== ===== ===== =========================================================
   port           dir   width function
   ============== ===== ===== =========================================================
   clk, rst_n     in    1     core datapath reset
   fifo_empty     in    1     RX FIFO read side is empty
   seq_slot       out   4     slot number
   seq_start      out   1     high in slot 0
   seq_pop        out   1     high in slot 6 when the FIFO was not empty in slot 5
   ============== ===== ===== =========================================================

.. table:: eq_rx

   ================== ===== ===== ==============================================================
   port               dir   width function
   ================== ===== ===== ==============================================================
   rx_clk, rx_rst_n   in    1     RX domain clock and reset (after test muxes)
   rx_d               in    10    data from the pads
   clk, rst_n         in    1     core datapath reset (sync detection)
   fifo_rst_n         in    1     FIFO read side reset
   seq_slot, seq_pop  in    4, 1
   fifo_empty         out   1
   smp_valid          out   1     valid from slot 0 to slot 11 of the frame after the pop
   smp_i, smp_q       out   10    sample
   smp_seg            out   1     segment flag (c = 0 while locked)
   smp_fs             out   1     field-sync flag (sample n_fs)
   smp_disc           out   1     discontinuity flag
   seg_locked         out   1
   overflow_event     out   1     one-cycle pulse in the core domain for each dropped sample
   ================== ===== ===== ==============================================================

.. table:: eq_chest

   ========================== ===== ====== ====================================================
   port                       dir   width  function
   ========================== ===== ====== ====================================================
   clk, rst_n                 in    1
   scan_en                    in    1      test enable of the clock gates
   seq_slot, seq_start        in    4, 1
   smp_valid, smp_i, smp_q    in           sample of the frame
   smp_fs, smp_disc           in    1, 1
   live_bank                  in    1      from eq_mf, the shadow is the other bank
   est_enable                 in    1      CTRL bit
   mreg_req, mreg_we          out   1, 1   register master toward eq_mf (writes only)
   mreg_addr, mreg_wdata      out   12, 16 address and data
   mreg_ack                   in    1
   shadow_ready               out   1      one-cycle pulse after the last tap write
   busy                       out   1      an estimate is armed or under way
   ========================== ===== ====== ====================================================

.. table:: eq_dfe

   ==================================== ===== ======= ===================================================
   port                                 dir   width   function
   ==================================== ===== ======= ===================================================
   clk, rst_n                           in    1
   scan_en                              in    1       test enable of the clock gates
   seq_slot, seq_start                  in    4, 1
   smp_valid, smp_seg, smp_fs, smp_disc in    1       flags of the frame's sample
   mf_valid, mf_i, mf_q                 in    1, 12   from eq_mf
   live_valid                           in    1       from eq_mf
   dd_enable                            in    1       CTRL bit
   mu                                   in    16      MU register
   dreg_req, dreg_we, dreg_addr,        in    1, 1,   register slave for 0x0200 to 0x04FF
   dreg_wdata                                 12, 16
   dreg_rdata, dreg_ack                 out   16, 1   dreg_rdata is valid only with the ack of a read
   out_soft                             out   10      y[n]
   out_valid, out_seg, out_field        out   1       loaded at slot 7 of the close frame, held 12 cycles
   trained                              out   1       a training window has completed
   ==================================== ===== ======= ===================================================

.. table:: eq_out

   ========================== ===== ===== =================================================
   port                       dir   width function
   ========================== ===== ===== =================================================
   clk, rst_n, test_mode      in    1
   seq_slot                   in    4
   out_soft, out_valid,       in    10, 1 from eq_dfe
   out_seg, out_field
   out_clk                    out   1     divided clock, to the OUT_CLK pad
   eq_soft                    out   10    to the pads
   out_valid, seg_sync,       out   1
   field_sync
   ========================== ===== ===== =================================================

.. table:: eq_ring

   ============================ ======= ====== ==========================================================
   port                         dir     width  function
   ============================ ======= ====== ==========================================================
   ring_clk, ring_rst_n         in      1      ring domain (after test muxes and synchronizer)
   ring_regs_rst_n              in      1      RST_N alone in the ring domain (command registers)
   ring_fs, ring_di             in      1
   ring_do                      out     1
   clk                          in      1
   regs_rst_n                   in      1      RST_N synchronized to the core (registers)
   ring_clear_n                 in      1      RING_RST_N and RST_N, taken by the core side as a synchronous clear
   core_rst_n                   in      1      core datapath reset, to answer for units in reset
   rx_soft_reset,               out     1      CTRL bits
   core_soft_reset,
   dd_enable, est_enable
   mu                           out     16     MU register
   seg_locked, live_valid,      in      1      status inputs
   live_bank, shadow_pending,
   trained, est_busy
   overflow_event               in      1      from eq_rx
   disc_event                   in      1      smp_valid and smp_disc
   dreg_*                       out, in bus    master toward eq_dfe
   mreg_*                       out, in bus    master toward eq_mf (arbitrated)
   chest_req, chest_we,         in      1, 1,  master port for eq_chest
   chest_addr, chest_wdata      in      12, 16
   chest_ack                    out     1
   lock, alarm                  out     1      to the pads
   ============================ ======= ====== ==========================================================

.. table:: eq_clkrst

   ================================= ===== ================================================================
   port                              dir   function
   ================================= ===== ================================================================
   core_clk, rx_clk_in, ring_clk_in  in    clocks from the pads
   rst_n_in, ring_rst_n_in           in    resets from the pads
   test_mode                         in
   rx_soft_reset, core_soft_reset    in    CTRL bits (core domain)
   rx_clk, ring_clk                  out   clocks after the test muxes
   regs_rst_n                        out   RST_N, core domain
   core_rst_n                        out   RST_N and not core soft reset, core domain
   fifo_rst_n                        out   RST_N and no soft reset, core domain (FIFO read side)
   rx_rst_n                          out   RST_N and no soft reset, RX domain
   ring_rst_n                        out   RST_N and RING_RST_N, ring domain
   ring_regs_rst_n                   out   RST_N, ring domain
   ring_clear_n                      out   RST_N and RING_RST_N, core domain, through eq_sync after the core's ring reset synchronizer
   ================================= ===== ================================================================

In TEST_MODE every reset output except ring_clear_n is RST_N itself.
ring_clear_n is a register output in every mode: RST_N clears it at once,
RING_RST_N only through its synchronizer, and both are released two core
edges after the core's ring reset synchronizer.

Register ring
-------------

Equalizers on a board are daisy-chained: RING_DO of one feeds RING_DI of the
next, and RING_CLK and RING_FS are common. Each chip holds a 32-bit shift
register. On every rising edge of RING_CLK it shifts left, taking RING_DI into
bit 0, and RING_DO shows bit 31. On the edge where RING_FS is high (the last
bit of a frame) the chip takes the shifted word as its command and loads its
response into the shift register, so the response's bit 31 leaves on RING_DO
right away. The controller therefore shifts 32 bits for each chip in the chain
and then raises RING_FS with the last bit.

.. table:: Command word

   ====== =============================================
   bits   field
   ====== =============================================
   31     VALID: the word is a command
   30     WRITE
   29     reserved, 0
   28:16  ADDR
   15:0   WDATA
   ====== =============================================

.. table:: Response word

   ====== =================================================================================
   bits   field
   ====== =================================================================================
   31     DONE: the last accepted command has completed
   30     REJECTED: the command of the previous frame arrived while one was in flight
   29     WRITE of the last accepted command
   28:16  ADDR of the last accepted command
   15:0   RDATA for a read, WDATA for a write, zero until DONE
   ====== =================================================================================

A command is accepted when no access is in flight, and completes in the core
domain. The response loaded at each RING_FS edge describes the last accepted
command, so a controller polls with words whose VALID is 0 until DONE is set.
The response loaded at the edge that accepts a command already describes that
command, with DONE clear. A command that arrives while an access is in flight
is dropped and REJECTED is set in the next response. If that happens in the
ring cycle in which the completion arrives, the completion shows in the
response after that one. Command bit 29 is ignored.

After RING_RST_N or RST_N the response is all zero. A command is accepted only
if its first bit is shifted on the fifth RING_CLK rising edge after RING_RST_N
or RST_N rises, or later, and only once an access in flight at RING_RST_N has
completed. From the sixth edge on it is always accepted when no access is in
flight (the fifth can be lost when a reset synchronizer's first stage samples
the release late). A command accepted less than three core cycles (22 ns)
before RING_RST_N falls may be dropped unrun, and its response is lost like
any other. Until an access in flight at RING_RST_N has completed, the chip
holds RING_DO low and takes nothing from RING_DI, so the chips after it in a
chain receive zeros and answer no command.

Register map
------------

Addresses are 13 bits. Unused addresses read as zero and ignore writes.

.. table:: Ring map

   ============= ======== ================== ===== ====== ======================= =============================================================
   address       k        name               width access reset                   contents
   ============= ======== ================== ===== ====== ======================= =============================================================
   0x0000                 ID                 16    R      0x5EA1                  chip identifier
   0x0001                 CTRL               4     RW     0x000C                  0 RX_SOFT_RESET, 1 CORE_SOFT_RESET, 2 DD_ENABLE, 3 EST_ENABLE
   0x0002                 STATUS             10    R/W1C  0x0000                  0 SEG_LOCK, 1 LIVE_VALID, 2 LIVE_BANK, 3 SHADOW_PENDING,
                                                                                  4 TRAINED, 5 EST_BUSY, 8 RX_OVERFLOW (sticky),
                                                                                  9 RX_DISCONTINUITY (sticky, set by every sample that carries
                                                                                  the discontinuity flag, the first after a reset of the RX
                                                                                  side included)
   0x0003                 MU                 16    RW     0xDCDB                  3:0 SF acquisition, 7:4 SF tracking, 11:8 SB acquisition,
                                                                                  15:12 SB tracking
   0x0004-0x01FF          reserved                 R      0                       reads zero, writes ignored
   0x0200+2k     0 to 10  FF_I[k]            16    RW     0x1000 at k = 3, else 0 feedforward tap k, I
   0x0201+2k     0 to 10  FF_Q[k]            16    RW     0                       feedforward tap k, Q
   0x0216-0x03FF          reserved                 R      0                       reads zero, writes ignored
   0x0400+2(k-1) 1 to 110 FB_LO[k]           16    RW     0                       feedback tap k, bits 15:0
   0x0401+2(k-1) 1 to 110 FB_HI[k]           3     RW     0                       feedback tap k, bits 18:16 in 2:0
   0x04DC-0x0FFF          reserved                 R      0                       reads zero, writes ignored
   0x1000+k      0 to 109 MF0[k]             12    RW     0                       bank 0 tap k, I in 11:6, Q in 5:0
   0x106E-0x10FF          reserved                 R      0                       reads zero, writes ignored
   0x1100+k      0 to 109 MF1[k]             12    RW     0                       bank 1 tap k
   0x116E-0x1EFF          reserved                 R      0                       reads zero, writes ignored
   0x1F00                 MF_STATUS          3     R/W1S  0                       0 LIVE_BANK, 1 LIVE_VALID, 2 SHADOW_PENDING (write 1 to set)
   0x1F01                 MF_WIN_FIRST (ECO) 7     RW     0                       first tap of the active window, reserved in the frozen design
   0x1F02                 MF_WIN_LAST (ECO)  7     RW     109                     last tap of the active window, reserved in the frozen design
   0x1F03-0x1FFF          reserved                 R      0                       reads zero, writes ignored
   ============= ======== ================== ===== ====== ======================= =============================================================

In MF0 and MF1, bits 15:12 read zero and ignore writes. With LANES below 10,
MF0[k] and MF1[k] for k from 11 LANES to 109 are reserved. They read zero and
ignore writes. MF_STATUS bits 0 and 1 ignore writes, and writing 0 to bit 2
does nothing, so only a swap clears SHADOW_PENDING. STATUS bits 0 to 5 show
live state. Bits 8 and 9 are sticky and are cleared by writing 1. An event in
the same cycle as the clearing write leaves the bit set. CTRL bits 15:4 read
zero and ignore writes. ALARM is high while RX_OVERFLOW is set. LOCK is
SEG_LOCK and LIVE_VALID together. Writing 1 to MF_STATUS bit 2 marks the shadow
bank ready, as the estimator does, so a controller can load its own taps with
EST_ENABLE clear. The CTRL reset value sets DD_ENABLE and EST_ENABLE.

A write of CTRL, STATUS or MU takes effect in the core cycle in which its
access completes, in any slot. The specification gives the cycles in which the
DFE samples MU and DD_ENABLE (DFE frames). At the end of an estimator load
EST_BUSY falls two core cycles before SHADOW_PENDING rises, and a STATUS read
in between sees both clear.

A feedback tap has 19 bits and is accessed atomically. Reading FB_LO returns
bits 15:0 and latches bits 18:16, which the next read of FB_HI of the same tap
returns. The latch holds until the next FB_LO read, and an FB_HI read of
another tap is served from that tap's row. Writing FB_LO holds bits 15:0, and
writing FB_HI commits all 19 bits with the last FB_LO data written, whichever
tap that write named.

Access outcomes
---------------

Register accesses are served one at a time in the order the ring delivers
them. An access to eq_mf is acknowledged within 16 core cycles of its request
(14 for a write). A request made before cycle 3 after the release of rst_n
(Window write after a reset) counts from cycle 3, and a tap read that waits
across a bank swap is acknowledged within 27 cycles. The cases where an access
meets other traffic on one address or resource are these.

.. table:: Outcomes

   ================================================ ========================================================================
   case                                             outcome
   ================================================ ========================================================================
   read of a live-bank tap                          served from the row's own read in slots 1 to 11, within one frame
   read of a shadow-bank tap                        served in slot 0 of a frame without a tap write
   tap read and bank swap                           a read accepted before a swap and served after it is served as a read
                                                    of the bank in its new role, because live and shadow are judged in the
                                                    cycle that addresses the macros (Ring reads of the taps)
   write of any tap bank                            slot 0 of the next frame, by bit mask, taking effect from the next read
   ring write and estimator load, same bank         both masters share the partition port in turn; each write is whole,
                                                    and the later write of a tap wins, so the order between them is free
   bank swap while the estimator is loading         the estimator marks the shadow ready only after its last write, so its
                                                    partly loaded bank never goes live by its own mark; a ready mark written
                                                    by the ring during a load can swap in a partly loaded bank, and later
                                                    taps then go to the new shadow, so a controller that loads its own taps
                                                    clears EST_ENABLE and waits for EST_BUSY to fall first
   read of a feedforward tap                        the current value, at once
   write of a feedforward tap                       written in slot 0 of the next frame and seen by reads and sums from then
                                                    on. The update of the written half (FF_I[k] or FF_Q[k]) in the next DFE
                                                    frame is dropped, and the other half adapts.
   read of a feedback tap (FB_LO)                   served from the row's read in the next frame, bubble or not
   write of a feedback tap (FB_HI)                  joins the LMS write of its row and replaces that tap's updated value
                                                    (the ring wins); in a frame with no LMS write it is written alone by bit
                                                    mask; it completes within 11 DFE frames or in the next frame without an
                                                    LMS write, so it never waits for symbols
   access to eq_dfe or eq_mf under core soft reset  answered by the decoder: reads return zero, writes are dropped
   command during RING_RST_N or RST_N               not accepted; the response after reset is zero
   RING_RST_N during an access                      the access completes in the core, its response is lost, and no new
                                                    access starts from the reset; a command accepted less than three core
                                                    cycles before RING_RST_N falls may not start
   ================================================ ========================================================================

Tap window (ECO)
----------------

The tap-window change is applied to the partition after first sign-off, as an
ECO. Two registers in the partition bound the matched-filter taps that take
part in the sum, and a tap outside the window reads as zero at the tap
macros' output. This section describes the ECO only. In the frozen
design 0x1F01 to 0x1FFF are reserved as the register map gives, and every tap
of the live bank is used. The ECO decodes 0x1F01 and 0x1F02 in the partition,
and 0x1F03 to 0x1FFF stay reserved. The chip's decoder is not changed.

Taps are numbered as in MF0 and MF1, so tap k lies in lane k div 11 and row
10 - (k mod 11). Tap k is in the window when MF_WIN_FIRST <= k <= MF_WIN_LAST,
and the matched-filter sum of the specification becomes

    s[n] = sum over k = MF_WIN_FIRST .. min(MF_WIN_LAST, 109) of t[k] x[n - k]

where an empty sum is zero. m[n] = sat(round(s[n], 4), 12) as before. The
reset values open the whole window, so after a reset the filter behaves as in
the frozen design. In functional mode the one difference seen at the ports
after a reset is that a read of 0x1F02 returns 0x006D, where the frozen design
returns zero. In shift mode every scan chain is three or four registers longer
(Integration notes, Tap-window change).

.. table:: Window registers

   ======= ============ ===== ====== ===== ==============================================
   address name         width access reset read returns
   ======= ============ ===== ====== ===== ==============================================
   0x1F01  MF_WIN_FIRST 7     RW     0     bits 6:0 as last written, bits 15:7 zero
   0x1F02  MF_WIN_LAST  7     RW     109   bits 6:0 as last written, bits 15:7 zero
   ======= ============ ===== ====== ===== ==============================================

A write keeps bits 6:0 of the data and ignores bits 15:7, so a write of
0x0080 stores 0. Values 110 to 127 are stored as written and read back
unchanged. A read is acknowledged two cycles after reg_req is asserted, as a
read of MF_STATUS, and returns the register as it stands in the cycle that
accepts the read. A write changes a register only at the end of partition
slot 0 (see below), and the port accepts nothing while a window write is
pending, so a read always returns the bound that the lanes use when the read
is accepted.

.. table:: Window values

   ===================================== ==============================================
   register values                       taps in the window
   ===================================== ==============================================
   FIRST <= LAST <= 109                  FIRST to LAST (one tap when they are equal)
   FIRST <= 109, LAST 110 to 127         FIRST to 109, as if LAST were 109
   FIRST above LAST, or FIRST above 109  none (empty window)
   ===================================== ==============================================

With an empty window every lane tap reads as zero, so m[n] is zero in I and Q
and mf_valid keeps its timing. The window does not change the bank state,
STATUS, LOCK or the equalizer's modes. What a window change does to the
equalizer's adaptation is given under Effect on the equalizer.

Window write timing
~~~~~~~~~~~~~~~~~~~

The partition takes seq_slot through a register, so partition slot s is chip
slot s + 1, and partition slot 11 is chip slot 0 of the next frame. The lanes
read tap row s - 1 in partition slot s (1 to 11), and the window gates each
row on its way from A_DOUT to ``tap_capture``.

.. table:: Tap row read (partition slots)

   ============================== ==============================================================
   step                           cycle
   ============================== ==============================================================
   row s - 1 addressed            slot s, taken by the macros at the edge that ends slot s
   window compare for the row     evaluated in slot s from the registered slot and the window
                                  registers of that cycle, and registered as window_enable at
                                  the edge that ends slot s
   row data on A_DOUT, gated      slot s + 1, or slot 0 of the next frame for s = 11
   tap_capture loaded             at the edge that ends slot s + 1
   ============================== ==============================================================

In slot 0 the compare passes every lane, so the register port's shadow-bank
read, addressed in slot 0, reaches ``tap_capture`` whole in slot 1.

A window write is held in the partition like a tap write. The register is
written at the edge that ends the first partition slot 0 after the cycle that
accepts the write, and reg_ack follows in the next cycle. The last compare
that sees the old value is that of slot 11, for row 10 of the frame before,
and the first that sees the new value is that of slot 1, for row 0. Every row
of a frame is therefore gated with one window, and every m[n] is formed with
one window over all 11 rows.

.. table:: Window write at the partition port (chip slots)

   ====================================== ==================================================================
   event                                  when
   ====================================== ==================================================================
   register written                       end of the first chip slot 1 (partition slot 0) that begins two or
                                          more cycles after reg_req is asserted, in frame G
   reg_ack                                chip slot 2 of G, 3 to 14 core cycles after reg_req is asserted,
                                          as for a tap write
   first compare with the new bound       chip slot 2 of G (partition slot 1, row 0)
   first m[n] with the new bound          the m[n] whose F(n) is G, or is the first symbol frame after G
                                          when G is a bubble
   ====================================== ==================================================================

A window write is therefore acknowledged only in chip slot 2, and m[n] uses
the registers as left by every window write acknowledged by chip slot 2 of
F(n), and by no later one.

Through the ring, a window write made while CORE_SOFT_RESET is clear has
completed, and its bound is in use, before the response that shows DONE is
loaded. While CORE_SOFT_RESET is set the chip's decoder answers for the
partition. A window write is then dropped although its response shows DONE,
and a read of either register returns zero. That zero is not the window,
because the registers are held in reset at 0 and 109.

Window write after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

RST_N and a core soft reset both reach the partition as ``rst_n``, and
``eq_seq`` is released by the same signal. Cycles are counted from the first
cycle in which ``rst_n`` is high.

.. table:: Partition after the release of rst_n

   ========== ============ ================ ==================================================================
   cycle      chip slot    partition slot   partition
   ========== ============ ================ ==================================================================
   1, 2       0, 1         in reset         own reset synchronizer still low, reg_req not yet registered
   3          2            11               out of reset. The slot register still holds its reset value, which
                                            has no effect because no bank is live.
   4          3            2                the slot follows the chip slot one cycle behind from here. A
                                            request held since cycle 1 is accepted.
   14         1            0                first partition slot 0. A window write accepted by now is written
                                            at the end of this cycle.
   15         2            1                reg_ack of that write, 14 cycles after a reg_req of cycle 1
   ========== ============ ================ ==================================================================

Every window write whose reg_req is asserted in cycles 1 to 12 therefore lands
at the end of cycle 14, and frame G is the second frame after the release.
Until the first bank swap after the reset m[n] is zero whatever the window,
so such a write is seen only through reg_ack and a read of the register.

Ring reads of the taps
~~~~~~~~~~~~~~~~~~~~~~

A ring read of a live-bank tap is served by the lanes' own read of its row, so
it is addressed in partition slot row + 1, gated with that row, and
acknowledged three cycles later. A read of a shadow-bank tap is addressed in
partition slot 0, which the gate always passes, and acknowledged in partition
slot 3. Live and shadow are judged against the bank state in the cycle that
addresses the macros. A read accepted before a swap and not yet served is
therefore judged after the swap, at the end of partition slot 11 of F(n_fs).
For example, with MF1 the ready shadow and a window of 0 to 50, a read of
MF1[100] (lane 9, row 9) accepted in chip slot 5 of F(n_fs) finds MF1 live
after the swap, is served as a live-bank read in partition slot 10 of the next
frame and returns zero. A read of a live tap whose row comes up after the
acceptance in F(n_fs) is served from the old live bank before the swap.

.. table:: Ring reads of MF0 and MF1

   ==================================== ==============================================================
   read                                 returns
   ==================================== ==============================================================
   live-bank tap inside the window      the stored tap
   live-bank tap outside the window     zero, the value that the lanes use in the frame of the read
   shadow-bank tap                      the stored tap, inside or outside the window
   tap of a row not yet valid           zero, as in the frozen design
   ==================================== ==============================================================

The stored value of a live-bank tap outside the window cannot be read through
the ring. This breaks two uses. A controller that copies the live bank into the
shadow with a few taps changed writes zero for every live tap outside the
window, and a write to a live tap outside the window cannot be read back. The
following procedures work:

- Copying the zeros is harmless while the window stays as it is, because those
  taps are outside the window in both banks and m[n] is the same after the
  swap.
- To keep the stored values, a controller reads the bank while it is still
  the shadow, before the swap, since shadow-bank reads are not gated. A
  controller that loads its own taps can keep its own copy instead.
- Taps are written and read back in the shadow bank before the swap, not in
  the live bank.
- Widening the window to read a live tap changes m[n], and so EQ_SOFT, until
  the window is narrowed again. It is used only while the output is not in use.

The ECO keeps this behaviour because a live-tap read shares the lanes'
capture register and so returns the value that the lanes use in that frame,
and because every access other than the two window registers keeps the frozen
design's timing. A later change could serve live-bank reads in partition slot
0, ungated, as shadow-bank reads are.

Requests that meet the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Window outcomes

   ============================================ =====================================================================
   case                                         outcome
   ============================================ =====================================================================
   window write and bank swap in one frame      the two are independent. The bank changes at the end of partition
                                                slot 11 of F(n_fs), so m[n] uses the new bank for n > n_fs, and the
                                                window follows the rule above. Every m[n] uses one bank and one
                                                window. A write acknowledged in chip slot 2 of F(n_fs) applies from
                                                m[n_fs], on the old bank, and then on the new bank. A later write
                                                applies from its own frame, on the new bank
   window write while the shadow is pending     the window belongs to no bank, and a swap neither reloads nor changes
                                                it. The ring cannot place a write against a field sync, so a new
                                                window and new taps go live in different frames unless the controller
                                                follows Pairing a window with a bank swap
   window write and tap write                   the port serves one access at a time, to the ring and the estimator
                                                in turn, and both writes are done in partition slot 0, so they always
                                                take effect in different frames, in the order of their acks. Tap
                                                writes are not gated, and a tap written outside the window is stored
                                                and used once the window includes it. The final state does not depend
                                                on the order
   window write during an estimator load        the estimator's next tap write waits for the port, so the load takes
                                                at most one more frame for each window write. A ring window write can
                                                wait for one estimator tap write, which moves it by one frame at most
   window write and ring read of a live tap     served in order. A read accepted after the write's reg_ack uses the
                                                new window, and a read accepted before the write uses the old one
   MF_WIN_FIRST and MF_WIN_LAST both changed    two writes, done in different frames, so for at least one frame the
                                                window has one new and one old bound. To move a window up, write
                                                MF_WIN_LAST first, and to move it down, MF_WIN_FIRST first, so that
                                                the window in between covers both and is never empty. When the new
                                                window contains the old one, or lies inside it, either order keeps
                                                the window in between non-empty
   window access while CORE_SOFT_RESET is set   answered by the chip's decoder. A write is dropped and its response
                                                shows DONE, and a read returns zero
   RST_N or core soft reset                     both registers return to 0 and 109. A window write cannot be pending
                                                when a core soft reset starts, because the CTRL write that sets
                                                CORE_SOFT_RESET is accepted only after the window write's reg_ack. A
                                                window write not yet acknowledged is therefore dropped without
                                                reg_ack only under RST_N, which also clears the ring's access. After
                                                a core soft reset the window is whole again while CTRL and MU keep
                                                their values, so a controller that uses a narrower window writes it
                                                again once CORE_SOFT_RESET is clear
   RING_RST_N or RX soft reset                  the registers keep their values. A window write in flight at
                                                RING_RST_N completes in the partition and its response is lost, as
                                                for any access
   ============================================ =====================================================================

Pairing a window with a bank swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A controller that writes the new window after STATUS LIVE_BANK changes leaves
the symbols between the swap and the write on the new bank with the old
window. With one chip on the ring a frame is 32 RING_CLK periods (3.2 us), a
read takes two frames (the command and a frame with VALID clear that fetches
DONE), and a write takes one. Polling STATUS and then writing one bound puts
the write 6.4 to 13 us after the swap, about 70 to 140 symbols at
10.762 MSym/s, and the second bound one frame (about 34 symbols) later. With
more chips on the ring every frame is longer in proportion. That span lies
inside the training window that follows the swap (n_fs + 9 to n_fs + 519), so
training runs partly with the old window, and inside the output segment from
which ``mse_step_db`` takes P_after, so the slicer error limit is not promised
at such a swap.

A controller that loads its own taps (EST_ENABLE clear, EST_BUSY low) can make
the new window and the new taps go live together, exactly at the swap. Let the
live window be a to b, the new one c to d, and the union span U run from the
smaller of a and c to the larger of b and d.

1. Write zero into every live-bank tap in U outside a to b. These taps are
   outside the window, so m[n] does not change, but their stored values are
   lost.
2. Load the shadow bank with the new taps, and with zero in every tap of U
   outside c to d.
3. Widen the window to U, in either order. m[n] does not change, because the
   live taps that enter the window are zero.
4. Mark the shadow ready (MF_STATUS bit 2). From the swap on, m[n] is that of
   the new bank with the window c to d, since the new bank's taps in U outside
   c to d are zero.
5. Once STATUS LIVE_BANK has changed, narrow the window to c to d, in either
   order. m[n] does not change.

The cost is one ring write for every tap of step 1, four window writes and
the polls of STATUS, on top of the load itself. With EST_ENABLE set the
estimator writes every shadow tap from its estimate, so step 2 is not possible
and a window change follows the swap by the span given above.

Effect on the equalizer
~~~~~~~~~~~~~~~~~~~~~~~

A window write changes m[n] at once, as a bank swap does, but at no field sync
and with no training window after it, and the equalizer's taps are still
adapted to the old filter. In decision-directed operation a narrower window
raises the slicer error until the taps settle, and wrong decisions made
meanwhile are taken into the updates. With an empty window y[n] is the
feedback sum alone. The slicer never returns zero, so the error stays large.
The feedforward taps stop adapting once their input history is zero, but the
feedback taps keep moving, in decision-directed operation and in every
training window. When the window is opened again the equalizer starts from
those feedback taps, and with the decisions then wrong it may not recover
before a later training window, which can be up to one field (24.2 ms) away.
LOCK, TRAINED and STATUS show none of this, because they follow segment lock
and the bank state. The slicer error limit of the specification applies at
bank swaps and is not promised across a window change.

A controller changes the window while the equalizer runs as follows:

1. Clear DD_ENABLE, so that no error outside a training window adapts.
2. Write the bounds in the order given in the window outcomes.
3. Set DD_ENABLE again once a training window that starts after the last
   bound's write has completed, which is within one field and 520 symbols of
   that write unless a discontinuity (STATUS RX_DISCONTINUITY) cuts the window
   short. No STATUS bit marks that window, because TRAINED stays set from the
   first window after reset.

To empty the window and open it again, the controller also reads the
feedforward and feedback taps before emptying it and writes them back, with
DD_ENABLE still clear, after opening it and before step 3. Otherwise the
feedback taps restart from where the training windows moved them while the
window was empty.

Window write seen at the chip's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let R0 be the RING_CLK rising edge at which RING_FS is high with the write's
last bit. The request toggle is taken on the first or second CORE_CLK edge
after R0, passes the four-stage handshake, the decoder and the arbiter, and
reg_req rises at the partition six edges after it is taken. The window is then
written at the end of the first chip slot 1 that begins at least two cycles
later, at an edge W. A soft symbol y[n] leaves on EQ_SOFT at the start of
chip slot 9 of its close frame, at least three frames after F(n). A sample
taken from RX_D after W is popped from the RX FIFO in frame G or later, so its
own frame comes after G. Counted in CORE_CLK edges after R0 at the registers,
as in an RTL simulation, this gives the following bounds.

.. table:: Window write at the chip's pins

   ============================================ ==============================================================
   event                                        CORE_CLK edges after R0
   ============================================ ==============================================================
   window register written (W)                  10th to 22nd, or up to the 34th while the estimator loads,
                                                since one estimator tap write can take the port first
   soft symbols formed with the old window      every symbol launched on EQ_SOFT at or before the 41st edge
                                                (298 ns)
   samples formed with the new window           every sample whose RX_CLK rising edge comes after the 22nd
                                                edge (160 ns), or after the 34th (247 ns) while the estimator
                                                loads
   ============================================ ==============================================================

The few symbols between the two bounds take the old or the new window
depending on the RX FIFO's fill and on bubbles, which the pins do not fix. A
testbench at the pins therefore takes the switch at the one symbol boundary
within the bounds at which the model matches EQ_SOFT, and fails when there is
none. The bounds are derived from the RTL of the ring, the arbiter and the
partition and have not been simulated. In a netlist simulation the clocks'
insertion delays move them by less than one core period (chip run 23).

Where the promises are checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some promises can be checked only at the partition's ports (reg_req, reg_ack,
reg_rdata, mf_valid, mf_i and mf_q), either by the partition's own bench or by
a chip bench that watches those ports. The others are seen at the chip's pins.

.. table:: Checks of the tap window

   ==================================================== ================================================
   promise                                              checked at
   ==================================================== ================================================
   register written at the end of partition slot 0,     partition port
   reg_ack in the next cycle, 3 to 14 cycles after
   reg_req
   every m[n] formed with one window over all 11 rows,  partition port, m[n] against the model
   from frame G on
   a read returns the bound that the lanes use          partition port
   window write in the first cycle after rst_n rises    partition port
   reset values, and which resets restore them          chip pins, through the ring
   ring reads of live and shadow taps                   chip pins, through the ring
   DONE only once the bound is in use, and writes       chip pins, through the ring
   dropped during a core soft reset
   effect on EQ_SOFT                                    chip pins, within the bounds above
   longer scan chains                                   a scan shift through every chain of the ECO's
                                                        routed netlists
   ==================================================== ================================================
