Integration notes
=================

These notes are for the chip integrator who takes ``savaii_eq`` into a package
and for anyone who places ``eq_mf`` in another top level.

Partition eq_mf
---------------

``eq_mf`` is hardened on its own and used at the chip level as a macro from
its abstract: a LEF written from the partition's database and Liberty views for
the slow, typical and fast corners, each written in a session with only that
corner loaded. The chip synthesizes with the partition as a black box, and its
RTL stays in the chip's file list for simulation and equivalence.

.. table:: Partition facts

   ==================== ======================================================================
   item                 value
   ==================== ======================================================================
   outline              960.00 x 1368.36 um
   west edge            ``seq_``, ``smp_``, ``ctl_field_sync``, ``scan_in``
   east edge            ``mf_``, ``reg_``, the other ``ctl_`` pins, ``scan_out``, ``clk``,
                        ``rst_n``, ``scan_en``, ``test_mode``
   supply pins          VDD and VSS on TopMetal1; the chip joins them from TopMetal2
   signal layers        Metal1 to Metal5
   clock                ``clk``, one root pin
   reset                ``rst_n``, asynchronous assertion, release retimed inside
   port budgets         4.36 ns input and output delay at 7.2727 ns, 0 ns hold
   IR-drop share        1% of the supply (the chip level takes 2%)
   ==================== ======================================================================

Every partition port except the scan ports is registered on both sides, so a
port path is one register-to-register cycle split 40% and 40% between the
levels, with the rest for the chip's wire. The partition's clock latency comes
with its Liberty views, and the chip's clock tree balances against it.

Register window
---------------

The chip forwards every address from 0x1000 to 0x1FFF to the partition's
register port. The partition decodes both tap banks and MF_STATUS at 0x1F00.
Addresses from 0x1F01 are reserved and read zero; later registers of the
partition go there, so the chip's decoder and the partition's ports do not
change when they are added.

Tap-window change
-----------------

The tap-window ECO adds MF_WIN_FIRST (0x1F01) and MF_WIN_LAST (0x1F02) inside
the partition, behind its own register slave. The chip's decoder is
unchanged, because it already sends every address with bit 12 set to the
partition's register port, and the partition's ports, outline, pin positions
and supply pins stay as they are.

In functional mode the change is seen through the ring and at EQ_SOFT.

- Reads of the two addresses return the registers (0x0000 and 0x006D after
  reset) where the frozen design returns zero.
- A window narrower than taps 0 to 109 changes the matched filter's output,
  and so EQ_SOFT, and the equalizer's taps then adapt to the changed filter.
- Ring reads of live-bank taps outside the window return zero, while
  shadow-bank taps read as stored.

STATUS, LOCK, ALARM and the ring protocol are unchanged. A window write made
while CORE_SOFT_RESET is clear is acknowledged only once the lanes use it, so
its DONE response means that the new window is in use. During a core soft
reset the decoder answers for the partition, drops the write and still shows
DONE. Both bounds take two writes. The order of the writes, the procedures for
pairing a window with a bank swap and for changing it under decision-directed
operation, and the bounds on the first affected symbol at the pins are given
in the interface document (Tap window). In shift mode the chains are longer,
as below.

The chip's ECO level reads the ECO's partition views. The netlist, Liberty,
SPEF and GDS are written again, and the LEF is unchanged because the outline,
pins and blockages are. The chip's own database is otherwise the frozen one,
and no chip RTL, constraint, floorplan, placement or routing change is needed.
The chip's simulation and equivalence for the ECO take the patched ``eq_mf``
RTL from the ECO's source copy, since the partition's RTL is in the chip's
file list.

The ECO's 26 registers are scanned and spliced into the partition's chain
segments that pass the middle channel, so each chip chain grows by the
registers that its segment gains, as the ECO stage's chain list gives, and the
shift of ``make scan-shift-routed`` grows with them.

The new Liberty views carry the partition's clock insertion after the ECO,
which the ECO holds within the frozen registers' range. The chip's tree
balance against the partition is checked again on the new views, by ``make
check-targets-savaii_eq`` and the chip's ECO sign-off. The spread across both
levels already misses its limit at the chip (1.025 ns at slow against
0.4 ns in run 69), so that check can only show whether the ECO widens it.

Chip level
----------

The die is 2,390 um square and the core 1,688.64 x 1,689.66 um, sized by the
flow from the netlists at RTL freeze, with the pad order of the
specification's pad table and 14 pads a side. The process-monitor
keep-out is a 250 um square at the northeast core corner, kept free of cells
by a hard placement blockage and of signal wires by routing blockages on
Metal1 to Metal5.

Process-monitor keep-out
------------------------

The keep-out is the 250 um square at the northeast corner of the core. In
chip run 23 the core runs from (350.88, 351.54) to (2,039.52, 2,041.20) um in
die coordinates, so the keep-out spans x 1,789.52 to 2,039.52 um and y
1,791.20 to 2,041.20 um. A hard placement blockage and routing blockages on
Metal1 to Metal5 cover it. ``make check-targets-savaii_eq`` on chip run 23
found no instance, no signal wire and no supply shape on Metal1 to Metal5
inside it, and 39 supply shapes of the TopMetal1 and TopMetal2 straps that
cross it. The monitor placed there at tape-out can take VDD and VSS from those
straps. Its signal connections are not planned in this design.

Clocks
------

.. table:: Clocks (insertion at the registers, make check-targets, run 69)

   ========= ==== ==================== ============================================ ===================== =====================
   clock     pad  period               registers                                    insertion, slow       insertion, fast
   ========= ==== ==================== ============================================ ===================== =====================
   CORE_CLK  23   7.2727 ns,           3,943 at the chip level                      2.217 to 3.116 ns     0.972 to 1.367 ns
                  50 ns in shift mode  2,543 in eq_mf                               3.059 to 3.242 ns     1.367 to 1.495 ns
   RX_CLK    7    87.719 ns            112, DDR capture and FIFO write side         0.759 to 2.017 ns     0.323 to 1.253 ns
   RING_CLK  55   100 ns               75, ring shift register and frame logic      0.913 to 0.927 ns     0.389 to 0.397 ns
   OUT_CLK   36   87.2724 ns, output   13 output registers (OUT_LAUNCH)             3.842 to 3.855 ns     1.646 to 1.652 ns
   ========= ==== ==================== ============================================ ===================== =====================

RX_CLK and RING_CLK are asynchronous to CORE_CLK. Every crossing passes a
two-stage synchronizer, the Gray-coded RX FIFO or the ring's toggle handshake,
and the constraints bound each direction by one core period. OUT_CLK is
CORE_CLK divided by 12 and leaves the chip with the soft symbols. Every clock
carries 0.22 ns setup and 0.05 ns hold uncertainty. In both test modes the
test clock muxes put the RX, ring and output registers on CORE_CLK.

The partition's clock pin is fed from the chip's CORE_CLK tree, and its
registers sit 2.255 to 2.438 ns behind its clock port at slow and 1.006 to
1.133 ns at fast, its SRAM clock pins 1.258 to 1.693 ns at slow (``make
check-targets-eq_mf`` on the partition alone, run 69). The chip taps the
pin by that register insertion, its slow view's maximum clock tree path; in
run 69 no chip tree node leads the median register by so much, and the pin
is fed from the earliest node (clknet_0_core_clk). The core clock's spread
across both levels is then 1.025 ns at slow and 0.523 ns at fast (run 69),
against the specification's 0.4 ns, the partition's registers reaching past the
late end of the chip's range. This is an open item of the chip.

Reset pins
----------

.. table:: Reset pins

   ========== ==== ======================== ============================================= ===========================================
   pin        pad  assertion                clears                                        release
   ========== ==== ======================== ============================================= ===========================================
   RST_N      21   low, asynchronous        every register and every row valid flag       two-stage synchronizer in each domain
   RING_RST_N 54   low, asynchronous        ring shift register, frame state and the      ring domain waits for the core side's report
                                            core side of the ring handshake
   ========== ==== ======================== ============================================= ===========================================

The soft resets are CTRL bits, not pins. The constraints bound the path from
each reset pad to the first synchronizer stage by one core period, and do not
check removal there. In TEST_MODE RING_RST_N and the soft resets are masked,
and RST_N resets every register directly. Recovery from the reset
synchronizers into the registers is timed at both levels, and sign-off met it
in run 69.

Timing budgets
--------------

Chip ports
~~~~~~~~~~

The board budgets of the functional mode are given in the interface document
(Chip ports, Port timing). The constraints hold the remaining ports and the
shift mode as follows.

.. table:: Further chip port budgets

   ====== ======================================================= =============================================================
   mode   ports                                                   budget
   ====== ======================================================= =============================================================
   both   every input                                             1.0 ns transition
   both   every output                                            10 pF load
   func   RST_N, RING_RST_N                                       set_max_delay 7.2727 ns to the first synchronizer stage
   func   LOCK, ALARM                                             set_max_delay 14.545 ns, no hold check
   func   TEST_MODE, SCAN_EN                                      held low
   shift  SCAN_EN, RX_D, RING_FS, RING_DI                         input delay 0 ns min, 10 ns max against CORE_CLK at 50 ns
   shift  EQ_SOFT, OUT_VALID, SEG_SYNC, FIELD_SYNC, OUT_CLK,      output delay 0 ns min, 10 ns max against CORE_CLK
          RING_DO
   shift  RST_N, RING_RST_N                                       set_max_delay 50 ns, no hold check
   shift  LOCK, ALARM                                             set_max_delay 100 ns, no hold check
   shift  TEST_MODE                                               held high
   ====== ======================================================= =============================================================

Sign-off of run 69 met setup and hold under these budgets in both modes, and
its bar of 1.5 ns on the shift-mode skew at the port registers (1.114 ns).

In shift mode the receive and ring registers take CORE_CLK through their test
clock muxes, while the functional constraints time RX_D, RING_FS and RING_DI by
their own clocks, and the flow's functional hold repair therefore never sees
those inputs. Five delay cells (sg13g2_dlygate4sd3_1) stand behind each RX_D,
RING_FS and RING_DI pad for that reason. The chip's flow then repairs
shift-mode hold on the routed database, with the shift constraints at the slow
and fast corners, by delay cells in front of the failing data pins, and once
more at the fast and typical corners on the final database, after the last
antenna repair and before the fill.

Partition ports
~~~~~~~~~~~~~~~

Every port of ``eq_mf`` except the scan ports is registered inside the
partition and driven or captured by a register at the chip level. Its
constraints give every input and every output a delay of 0 ns min and
4.36 ns max, measured from the mean clock arrival at the partition's
registers, in both modes. Inputs are driven by sg13g2_buf_4 and outputs loaded
with 10 fF. At 7.2727 ns this leaves 2.91 ns inside the partition for each
port path and 4.36 ns to the chip's register and wire.

The flat timing of both levels together (``make flat-timing``) met setup by
0.115 ns at slow in the functional mode, and hold by 0.111 ns at fast in the
functional mode and by 0.052 ns at fast in the shift mode, in run 69.

Scan chains
-----------

Eight chains run through both levels. Chain k enters on RX_D[k], passes the
chip registers west of the partition, enters ``eq_mf`` on scan_in[k], leaves
it on scan_out[k], passes the remaining chip registers and leaves on
EQ_SOFT[k] through the pad mux selected by TEST_MODE. SCAN_EN drives every
scan enable, and CORE_CLK shifts at 20 MHz. A lock-up latch (sg13g2_dllrq_1)
sits at every change from one rising-edge clock group to another, and the
falling-edge registers of the RX capture come last in their part of a chain.

The chain lengths follow from the register counts in the specification (Test).
Each level's chain list (scan_chains.tsv in its results folder) gives every
chain's registers in order, and ``make scan-shift-routed`` shifts through the
chains that it lists. The partition's scan_in and scan_out pins are on its
west and east edges.

Power pins and IR drop
----------------------

The chip has five pads each of VDD, VSS, IOVDD and IOVSS (pad list in the pad
document). IOVDD and IOVSS feed only the pad ring. The core grid runs from the
pad ring to TopMetal2 and TopMetal1 straps and down to the Metal1 rails, with
Metal5 straps over the macros. The partition's grid stops at TopMetal1, where
its VDD and VSS pins are (18 VDD and 19 VSS pin shapes in partition run 20),
and the chip's TopMetal2 straps join them.

The specification's static IR-drop limit of 3% a rail is shared as 2% for the
chip level and 1% for the partition, because their drops add.

.. table:: Static IR drop (sign-off of run 69)

   ========= ====== ========
   level     limit  measured
   ========= ====== ========
   savaii_eq 2%     1.90%
   eq_mf     1%     0.26%
   ========= ====== ========

Added at their worst points, the drops come to 2.16%, within 3%. Both analyses
are static, on the typical-corner power of the workload run. The chip's
analysis leaves out the pads' own current and does not analyse IOVDD and
IOVSS. The partition's takes ideal supplies at its TopMetal1 pins.

Resets and start-up
-------------------

RST_N must be held low while CORE_CLK runs for at least four cycles, and while
RX_CLK and RING_CLK each give at least one rising edge, so that every
domain's synchronizer clears. The first three RX_CLK periods after the RX side
leaves reset are dropped. The register ring answers with all-zero words until
its domain is out of reset.

Simulation
----------

In a two-state simulation a register takes its reset value only at a falling
edge of its reset or at an edge of its clock while the reset is low. Every
clock gate in the design opens while its reset is low, but the output
registers run on OUT_CLK, which stops in reset, and the RX side has no clock
while RX_CLK is idle. A simulation that starts with RST_N already low
therefore keeps their start values. The chip's testbench releases RST_N once
with RX_CLK and RING_CLK running before each run resets the chip, so that
every domain sees a real falling edge. Without it, 13 of 16 random starts
failed; with it, all ten runs pass from zero, all-ones and random starts
(seeds 1 to 16). Silicon is not affected, since the clear acts on the level.

Hand-off
--------

The hand-off views are built by ``make views-eq_mf`` and ``make
final-savaii_eq`` under build/flow, in each level's results folder.

.. table:: Hand-off views

   ======================== ==============================================================
   view                     file
   ======================== ==============================================================
   layout                   6_final.gds (the chip's with seal ring and fill)
   abstract                 eq_mf.lef
   timing                   eq_mf_slow.lib, eq_mf_typ.lib, eq_mf_fast.lib
   netlist                  6_final.v
   parasitics               6_final.spef
   constraints              6_final.sdc, and constraints/ for each mode
   ======================== ==============================================================

The views carry the state of the last run that the README names, with its open
items. The pad list is the pad document's pad list, and the ring map is the
interface document's register map (Ring map). ``make check-maps`` compares
both with the chip's netlist and RTL.
