Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each row below is a case that failed on the plan as
it then stood, with the change made and the test or run that covers it. Cases
P1 to P4 come from a second reading of the plan, and D1 to D6 were found while
the design was built, by the model, the benches and the placed timing. "Open"
means the covering run has not been made yet; the README lists these.

.. table:: Review findings

   ==== ========= ============================================================ ======================================================= ================================================
   id   severity  failing case                                                 fix, or reason for none                                 covered by
   ==== ========= ============================================================ ======================================================= ================================================
   R1   serious   With RX idle every frame is a bubble, and bubbles wrote      Register-port accesses use slot 0 of every frame; only  bench run rxstop (passes)
                  nothing, so a ring write to a tap bank hung the ring.        symbol-driven writes stop in a bubble.
   R2   serious   In decision mode every frame's feedback slot 0 carries an    A ring write of a feedback tap joins its row's LMS      bench run taps (passes)
                  LMS write, so a ring write had no slot or destroyed an       write and replaces that tap; 19-bit taps are read and
                  update; a 19-bit tap read over 16 bits could tear.           written through a latch.
   R3   serious   The sample reached the delay-line write register after slot  The FIFO is popped in slot 6 of the frame before, and   bench runs workload (full rate) and bubbles (RX
                  11 had read row n, so lane 0 used a stale sample.            the specification gives each unit's slot offset.        idle frames), bit-exact, in signoff bench of
                                                                                                                                       partition run 13 (pass)
   R4   serious   A capture window inside the field sync segment covered lags  CAP is a circular buffer frozen 616 samples after       bench run preecho, a pre-echo 17 to 38 symbols
                  -4 to +251, so a pre-echo 2 us early got no tap.             detection, so lags cover -128 to +127.                  early that holds a tap in the first three banks
                                                                                                                                       only; a static pre-echo 22 symbols early holds
                                                                                                                                       a tap in every bank (model)
   R5   minor     Matching the whole PN511 gave the field-sync strobe after    Field sync is found on the first 24 PN511 symbols; the  bench runs workload and preecho, bit-exact
                  the PN511 reached the slicer.                                swap is at n > n_fs and training starts at n_fs + 9.    against the model's training windows (pass)
   R6   serious   Power-up SRAM contents stayed in the datapath (feedback      Every row of DL, TAP and FB has a valid flag cleared by signoff gatesim of partition runs 13, 18, 20 and
                  taps, the live bank, EST).                                   reset; EST is written on the first field; only a buffer chip run 23 from random and all-ones starts (pass);
                                                                               filled since reset is correlated.                       ``make reset-sim`` (passes, control outputs known;
                                                                                                                                       EQ_SOFT is unknown in 54 of 54 symbols, not judged)
   R7   serious   An RX soft reset reset one FIFO pointer only, so the core    A reset on either side clears both pointers; the read   bench runs reset_rx and reset_core (pass)
                  read 11 entries from an 8-entry FIFO.                        side sees empty until both sides are out of reset.
   R8   serious   RING_RST_N alone left the core side of the handshake out of  RING_RST_N resets the core side after the access in     bench runs reset_ring and reset_core (pass)
                  step; a ring read of eq_mf in core reset hung.               flight; the decoder answers for a unit in reset.
   R9   serious   In shift mode a scanned reset stage could shift a 0 into the Every domain reset comes from RST_N in TEST_MODE, and   ``make scan-shift-routed``, all eight chains of the
                  core reset and clear every chain.                            the soft resets and RING_RST_N are masked.              routed netlists of partition run 20 and chip run 23
                                                                                                                                       (passes, 0 wrong bits)
   R10  serious   A 2,100 um die left 300 um a side, less than the pad ring    Die = core + 2 x 350 um, derived in the specification.  chip floorplan at RTL freeze (core 1,688.64 x
                  stack.                                                                                                               1,689.66 um, die 2,390 um, run 23) and
                                                                                                                                       scripts/check_floorplan in CI
   R11  no change The locked cell counts are twice each level's estimate.      They are ceilings; the measured counts are in runs/ and first synthesis record in runs/
                                                                               the README.
   R12  minor     RX_CLK at 87.72 ns delivers 11.39991 MSym/s, below 11.4.     87.719 ns everywhere.                                   bench figure msym_per_s 11.40; signoff sdc check
                                                                                                                                       (passes in chip run 23)
   R13  minor     Rotated macros have Metal4 bars parallel to Metal5.          TopMetal1 straps over rotated macros; unrotated macros  signoff grid, macros and ir: partition runs 13 and
                                                                               preferred.                                              18 and 20 pass; chip run 23 passes grid,
                                                                                                                                       macros and ir (1.90% against 2%)
   R14  minor     The SRAM read budget assumed the Liberty access time.        The budget is 1.3 to 1.5 ns before the clock lead.      ``make sram-read-slack-*`` on sign-off's layout
                                                                                                                                       and parasitics at the slow corner: partition run
                                                                                                                                       20 +1.169 to +1.432 ns, chip run 23 +0.321 to
                                                                                                                                       +1.523 ns (pass)
   P1   serious   With RX stopped or held in reset, a ring write of a feedback A ring write of a feedback tap goes alone by bit mask   bench run rxstop (passes)
                  tap waited for an LMS write that never came.                 in any slot 0 without an LMS write; the DFE advances
                                                                               only in DFE frames.
   P2   serious   At a tap swap the feedback taps stay set for the old matched Not changed. The acquisition steps now apply only until ``make swap-steps`` (1.71 dB, open) and bench run
                  filter, so the error rise after a moving pre-echo's swap can a training window has completed (1.19 to 0.80 dB on the preecho (1.08 dB on the model); model records in
                  exceed 1 dB.                                                 seven-field case), and the main path's known sidelobes  runs/
                                                                               are taken off the taps, so that tap 92 no longer moves
                                                                               at swaps. The feedback taps still start
                                                                               from the old filter's values, and the field sync
                                                                               segment's own excess remains.
   P3   serious   An RX reset during capture left a PN511 with a gap in CAP,   The first sample after any drop or RX reset carries a   model/check.py (26 checks); bench run reset_rx
                  giving a false echo, and training ran off its reference.     discontinuity flag that clears segment lock, aborts an  (properties only)
                                                                               armed capture, restarts the fill count and ends
                                                                               training.
   P4   serious   A ring reset could let the request toggle reach the core     The toggle has two more synchronizer stages than the    bench run reset_ring; ``make unit-sim-ring``,
                  before the reset, so the core ran a stale access.            core side's clear, which also clears them, and the ring with the reset before, after and split across
                                                                               side waits for the core's report.                       each core edge
   D1   serious   The planned feedback step sizes (MU 0xA8DB) made the         MU resets to 0xDCDB.                                    model record in runs/; every bench run
                  feedback LMS diverge in every model case.
   D2   serious   Taps of magnitude 1 from the estimate's floor left precursor Components of magnitude 1 are set to zero.              model record in runs/; bench runs bit-exact
                  ISI, limiting MER to about 20 dB.
   D3   serious   The matched filter makes every echo inside its span          None possible within the required structure; the limit  model record in runs/
                  precursor ISI at the same distance, which three precursor    is stated in the specification and the test channels
                  taps cannot cancel.                                          respect it.
   D4   serious   Registers behind clock gates never took their reset values   Clock gates open while their reset is low.              bench, all runs; DFE unit bench runs with reset
                  in simulation when the reset was low from time zero (the DFE                                                         low from time zero
                  cursor tap read 0).
   D5   minor     The partition's reset port left its 2,201-flop reset tree    The partition retimes the reset release locally.        placed timing of eq_mf in runs/
                  0.03 ns of recovery slack.
   D6   minor     RING_RST_N arriving within the skew between the ring and     The command registers are reset by RST_N alone and      ``make unit-sim-ring``: RING_RST_N before, after
                  core reset trees at the capturing core edge could capture    change only at an accept, and the core side takes the   and split across each core edge after a command
                  command fields while they are cleared.                       ring reset only as a synchronous clear, through eq_sync (passes; 26 of 61 runs failed before the change)
                                                                               after its reset synchronizer.
   D7   serious   After an overflow, an RX_CLK stop and a drain, the first     RX_CLK writes a four-entry ring and takes nothing from  bench run rxstop, bursts that overflow or fill
                  sample after the restart was dropped as an overflow, because the core side; the core side moves each pair into the   the FIFO to one entry short before a stop
                  the write side judged the FIFO full against a read pointer   FIFO and drops it only when the FIFO is full.           (passes; failed before the change)
                  synchronized on RX_CLK before the stop.
   D8   minor     A second ready mark made in the cycle of a bank swap was     The swap keeps a mark of its own cycle pending for the  ``make unit-sim-mf``, 42 cases on both sides of
                  cleared by the swap, although it came after the limit for    next field sync.                                        the limit (passes; 8 failed before the change)
                  that swap.
   ==== ========= ============================================================ ======================================================= ================================================

Receive ring and ring reset
---------------------------

The receive ring, the synchronous ring clear and the command registers kept
through RING_RST_N (rows D6 to D8) were reviewed by a reader who had only the
requirements and the changed text, with bench simulations of the receive unit
and of two chips on a ring. No fault was found in the receive unit across
RX_CLK stops of 40 ns to 3.9 us at any phase and fill, or in the ring under
RING_RST_N pulses of 0.2 to 15 ns at 15 phases. Every row is a change to the
text.

.. table::

   ==== ========= ============================================================ ======================================================= ================================================
   case severity  failing case                                                 fix                                                     test or run
   ==== ========= ============================================================ ======================================================= ================================================
   F1   serious   A write accepted 9 to 22 ns before RING_RST_N fell was lost, The request is cut by the clear before it starts, and   review bench of two chips with the delay swept;
                  while the access outcomes promised that an access under      the controller cannot see the difference; the interface no project test
                  RING_RST_N completes.                                        now gives the window (three core cycles).
   F2   minor     The toggle outruns the clear by one core period, not two     Stated in Resets, with the maximum delay on RING_RST_N  review bench with the clear delayed 7.75 ns (a
                  stages, because the clear acts through one more register.    that bounds the skew between its two synchronizers.     repeat of the last write); none up to 7.5 ns
   F3   minor     A chip waiting for an access in flight at RING_RST_N held    Stated in Register ring.                                review bench of two chips
                  RING_DO low, so the chip behind it answered nothing.
   F4   minor     A completion that arrives in the ring cycle of a rejected    Text corrected.                                         review bench, 14 unit delays
                  command shows one response later than the text said.
   F5   minor     An RX soft reset in slot 6 made a bubble although the FIFO   Stated in Symbol frame and the eq_seq port table.       review bench of the receive unit
                  was not empty in slot 5.
   F6   minor     A full FIFO popped in the same cycle keeps the arriving      Stated in Receive unit.                                 review bench of the receive unit
                  sample.
   F7   minor     The counts of dropped samples and ring edges after a reset   Both counts now say what a late first stage adds.       by reasoning; RTL simulation has no
                  assume that the first synchronizer stage takes the release                                                           metastability
                  at once.
   F8   minor     The port tables missed ring_regs_rst_n, described            Tables and paragraph corrected.                         RTL against the tables, docutils
                  ring_clear_n wrongly and set two eq_ring rows in the wrong
                  columns; the crossings paragraph left out the reset
                  synchronizers.
   ==== ========= ============================================================ ======================================================= ================================================

Known-sidelobe term and the slicer error check
----------------------------------------------

The estimator's known-sidelobe term, the 22-field preecho case and the model's
swap-step check (rows R4 and P2) were reviewed by a reader who had only the
requirements and the changed text, with model runs and an Icarus bench of the
tap computation. The table S, its RTL (11 bench cases against the formula,
P = 0 and clamping included), the floor explanation and the field spacings
held up.

.. table::

   ==== ========= ============================================================ ======================================================= ================================================
   case severity  failing case                                                 fix                                                     test or run
   ==== ========= ============================================================ ======================================================= ================================================
   G1   serious   A real pre-echo of 0.05 to 0.2 moving between 1 and 3        None within the structure: the feedforward taps adapt   model runs of the review; open, not in make
                  symbols early raised the slicer error by 2.5 to 10 dB at     over thousands of symbols. Limits of the structure now  swap-steps
                  each swap (model, 22 fields, 30 dB).                         states it, and the slicer error limit is promised for
                                                                               pre-echoes 10 to 40 symbols early.
   G2   serious   mse_step_db is taken only at swaps, and a near pre-echo      As G1; far pre-echoes moved in mid-field raised it by   model runs of the review; open
                  moved in mid-field raised the slicer error by up to 8.2 dB   0.64 dB at most, which Limits of the structure now
                  at the move while the swaps read below 0.                    gives.
   G3   serious   The text said the known-sidelobe term keeps the taps of an   Text corrected to the main path's in-phase sidelobes.   model runs of the review
                  unchanging channel still, but quadrature taps on rounding
                  edges (1.525 in the workload channel) still moved at a few
                  swaps.
   G4   serious   The step figures rest on the model's quadrature rail at half Stated in Limits of the structure; the cases keep the   model runs of the review; open
                  the Hilbert amplitude; with the full amplitude data segments stand-in, so the chip's slicer error on a real signal
                  carry about 3.5 times the slicer error and the field sync    is not measured.
                  excess averages -0.2 dB.
   G5   minor     S/16 is 3.02% above 31 S/511, not within 3%.                 Text corrected.                                         arithmetic
   G6   minor     The PN63 that S depends on was not defined.                  Defined beside the PN511.                               S recomputed independently, 110 of 110 entries
                                                                                                                                       equal
   G7   minor     Row R4's covering run holds a pre-echo tap in three banks    Row corrected.                                          model
                  only, and the pre-echo runs 17 to 38 symbols early.
   G8   minor     The swap-step record named tap 54 for the 1.08 dB swap of    Record corrected.                                       model
                  the long case; it is tap 46 of the quadrature rail.
   ==== ========= ============================================================ ======================================================= ================================================

Tap-window ECO
--------------

The tap-window ECO's specification (interface document, Tap window;
specification, Tap-window change and Resets; integration notes, Tap-window
change) was reviewed by two readers who had only the requirements and that
text. Each row below is a case that failed or was left open on the text as it
then stood, with what the specification now says. The behaviour at the
partition's ports was kept as first written, and where a case showed a fault
in it, the limitation and a procedure that works are stated instead.

The ECO was signed off on partition run 27, the signed-off partition.
Sign-off of eq_mf_eco gave SIGNOFF PASS with 28 checks passed, among them the
bench (15 of 15, with the new runs window and window_reset), gatesim, setup
and hold slack at every corner (setup +0.185 ns at slow, hold +0.054 ns at
fast) and mutants, in which run window_reset now catches both window mutants
that had survived (Closure runs, Tap-window ECO on partition run 27; Mutants,
Tap-window ECO). ``make check-targets-eq_mf`` and ``make
sram-read-slack-eq_mf`` were run on the ECO's database and sign-off layout,
and ``make scan-shift-routed`` on the partition's ECO netlist inside the
netlist of chip run 29. At the chip, sign-off of savaii_eq_eco ran on chip run
29 and failed on the frozen chip's own open items (setup, shift hold, clock
slew, port skew and electrical), and its frozen check was refused (E17).
``make check-targets-savaii_eq`` was not run on the ECO. In run 35, the
release checkout, the partition's ECO sign-off passed again (29 checks, the
same setup and hold figures), and the chip ECO's sign-off had the frozen
chip's open items of that run, with its frozen check and the lvs of the
partition inside it refused (Closure runs, Chip sign-off of run 35). In run
38, one ``make signoff`` from a clean checkout, the partition's ECO sign-off
passed again (29 checks, and with ``--release``), and the chip ECO's frozen,
levels, LVS and DRC checks passed once its sign-off ran with its inputs
inside the patched tree and the frozen chip's last layout stage as start;
it has the frozen chip's open items and nothing else (Closure runs, Full
sign-off from a clean checkout, run 38).

Most window writes in runs window and window_reset are made with RX_CLK
stopped between two samples. Each run also makes one write with RX_CLK
running, and the testbench finds the one symbol within the write's ring frames
at which EQ_SOFT matches the model. No run watches the partition's ports, so
the promises that the interface document checks there (Tap window, Where the
promises are checked) are still open.

.. table:: ECO review findings

   ==== ========= ========================================================== ======================================================== ==============================================
   id   severity  failing case                                               fix, or reason for none                                  covered by
   ==== ========= ========================================================== ======================================================== ==============================================
   E1   minor     The text did not say in which cycle the compare for slot s The compare for slot s is evaluated in slot s and        bench runs window and window_reset (pass),
                  is evaluated. If a read in slot 1 had its data in slot 1,  registered at the edge that ends it, the edge that takes with the window narrowed and widened both with
                  row 0 would take the old bound and rows 1 to 10 the new    the address of row s - 1. The row's data is gated in     RX_CLK stopped and running, and at indices 0
                  one.                                                       slot s + 1.                                              and 109 and FIRST equal to LAST. They compare
                                                                                                                                      EQ_SOFT with the model, not m[n], so the
                                                                                                                                      partition-port check is open.
   E2   serious   Each window_enable drove 12 gates against the kit's fanout Each enable register drives six gates and a buffer that  ECO sign-off of eq_mf on partition run 27,
                  limit of 8, which sign-off checks, and no buffer was       drives the other six. The enable and sum buffers (26)    electrical (fanout, slew, load) passes
                  counted.                                                   are counted.
   E3   serious   Structure gave the new registers new leaf buffers, and     New leaf buffers of at most eight loads hang on the      ECO sign-off of eq_mf on partition run 27,
                  Timing said the enables share leaf buffers with the        nodes that feed the capture registers' buffers. The      clocks and hold at fast (pass). make
                  registers they gate. Neither fanout nor the capture        enable path's hold is checked at fast, and a hold buffer check-targets-eq_mf on its database does not
                  registers' insertion after the change was checked.         goes between the enable register and its gates.          widen the register skew (E4).
   E4   serious   The spread of 0.742 ns at slow was to be not widened,      0.742 ns at slow and 0.439 ns at fast are partition run  make check-targets-eq_mf on the ECO's database
                  while Timing budgets holds the registers' insertion within 20's register skew, the measure of the 0.4 ns limit, and reads 0.674 ns at slow and 0.428 ns at fast,
                  0.4 ns.                                                    an open miss of the frozen partition that the ECO        against 0.675 and 0.429 ns for partition run
                                                                             carries. The ECO must widen neither.                     27, so neither is widened. The 0.4 ns miss
                                                                                                                                      stays open.
   E5   serious   The chip text said a window shows in EQ_SOFT alone, but    The integration notes list register reads, ring reads of bench runs window and window_reset (pass).
                  live-bank taps outside the window read zero on the ring.   live taps outside the window, and EQ_SOFT with the       After the window is narrowed or widened, live
                                                                             equalizer's adaptation.                                  taps outside it read zero, shadow taps read as
                                                                                                                                      stored and EQ_SOFT matches the model.
   E6   minor     With MF1 the ready shadow and a window of 0 to 50, a read  Live and shadow are judged in the cycle that addresses   open, no run reads a tap in the frame of a
                  of MF1[100] accepted in chip slot 5 of F(n_fs) could be    the macros. The read is served after the swap as a live  swap
                  judged live or shadow, since the deciding cycle was not    read in partition slot 10 of the next frame and returns
                  fixed.                                                     zero.
   E7   minor     The Resets table kept control registers through a core     The Resets table names the window registers as the       bench run window_reset (passes). Both
                  soft reset, and the ECO returned the window to 0 and 109.  exception. No window write can be pending at a core soft registers read 0 and 109 after RST_N, also
                  A write dropped without reg_ack was given for a core soft  reset, so one is dropped without reg_ack only under      when it falls with a window write in flight
                  reset too.                                                 RST_N.                                                   and, in six trials, while one is held in the
                                                                                                                                      partition. RING_RST_N and the RX soft reset
                                                                                                                                      keep the window, and the core soft reset
                                                                                                                                      returns MF_WIN_LAST to 109. Only RST_N and
                                                                                                                                      RING_RST_N are taken with RX_CLK running.
   E8   minor     A window write in the first cycle after rst_n rises could  eq_seq starts in chip slot 0. The partition leaves reset bench run window_reset writes the window in
                  not be predicted, because neither eq_seq's slot at release in cycle 3 with slot 11 and follows from cycle 4. The    the first ring frame after RST_N and after the
                  nor the partition's slot in its first cycles was given.    write lands at the end of cycle 14, reg_ack in cycle 15. core soft reset (passes). A write in the first
                                                                                                                                      cycle after rst_n rises is a partition-port
                                                                                                                                      check and is open.
   E9   minor     The least slack left on the tap read paths was given as    +0.669 ns.                                               ECO sign-off of eq_mf on partition run 27,
                  +0.67 ns, but 1.169 - 0.5 is 0.669.                                                                                 slack at every corner (passes). make
                                                                                                                                      sram-read-slack-eq_mf on its layout reads
                                                                                                                                      +1.273 ns (TAP0) and +1.325 ns (TAP1) at slow
   E10  minor     The gate's input was set against a D pin of 1.5 fF, but    The gate's input (2.38 fF) replaces the D pin of         ECO sign-off of eq_mf on partition run 27,
                  the capture register is a scan flop with D at 2.59 fF, so  sg13g2_sdfrbpq_1 (2.59 fF) on the A_DOUT net.            electrical and slack (pass), and make
                  the load falls.                                                                                                     sram-read-slack-eq_mf as in E9
   E11  minor     A write was said to change a register at a frame boundary, At the end of partition slot 0.                          bench runs window and window_reset (pass). A
                  without the edge.                                                                                                   write with RX_CLK running takes effect at one
                                                                                                                                      symbol within its ring frames. The edge inside
                                                                                                                                      the partition is a partition-port check and is
                                                                                                                                      open.
   E12  serious   With CORE_SOFT_RESET set, a write of MF_WIN_FIRST = 20     DONE is promised only for writes made with               bench run window_reset (passes). A write of
                  returned DONE though the decoder had dropped it, against   CORE_SOFT_RESET clear. During the reset a write is       MF_WIN_LAST during a core soft reset returns
                  the DONE promise, and a read-back gave 0 and 0, which      dropped with DONE and reads return zero, which is not    DONE, both registers read zero during the
                  looks like a one-tap window.                               the window.                                              reset, and MF_WIN_LAST reads 109 after it.
   E13  serious   A window written after STATUS LIVE_BANK changes leaves     The span and both effects are stated, with an exact      bench run window (passes) stops RX_CLK just
                  about 70 to 140 symbols on the new bank with the old       pairing for controller-loaded taps through the union     before a field-sync sample and again just
                  window, inside the training window and the output segment  span and none with EST_ENABLE set.                       after it and writes the window in each pause,
                  that mse_step_db uses, and neither was stated.                                                                      so m[n_fs] takes the first write on the old
                                                                                                                                      bank and the next sums take the second on the
                                                                                                                                      new bank. Both window runs also aim a write
                                                                                                                                      with RX_CLK running at the frame of a
                                                                                                                                      field-sync sample, though any symbol within
                                                                                                                                      its ring frames passes. The union procedure is
                                                                                                                                      open, no run.
   E14  serious   A controller that copies the live bank into the shadow     Not changed. Live-tap reads stay gated, so they return   bench runs window and window_reset (pass),
                  loses the live taps outside the window, which read zero,   what the lanes use and the frozen access timing holds.   with live taps outside the window read as
                  and cannot read back a live tap written outside it.        The limitation and the procedures that work are stated.  zero. No run copies the live bank or writes a
                                                                             A later change could serve live reads ungated in slot 0. live tap outside the window, so the procedures
                                                                                                                                      are open.
   E15  serious   With the window emptied while decision-directed, y is the  The effect is stated. DD_ENABLE is cleared across a      bench run window (passes) empties the window
                  feedback sum alone, the error stays large, the feedback    change and set again after a completed training window,  twice in decision-directed operation (60 to
                  taps drift and LOCK stays high, and nothing said so.       and the taps are saved and restored around an empty      59, and FIRST 110), for 300 samples each, with
                                                                             window.                                                  EQ_SOFT bit-exact. The procedure is open, no
                                                                                                                                      run.
   E16  minor     Existing cells were to keep their places, while the read   No existing cell moves, capture registers included, and  ECO sign-off of eq_mf on partition run 27,
                  budget covered a move of a capture register. The free      new cells go into free sites. The budget covers the gate frozen (0 cells moved, 400 added, 1 resized,
                  sites near the pins were not measured.                     and its wire. The free sites are still not counted.      825 nets rerouted) and slack (pass), and the
                                                                                                                                      tap read paths as in E9. The free sites are
                                                                                                                                      still not counted.
   E17  serious   The chip text said both that the chip keeps the            The chip reads the new views (LEF unchanged, Liberty     make scan-shift-routed on the ECO's netlists
                  partition's abstract and that it is rebuilt on the ECO's   rewritten) on its frozen database. Its simulation and    (passes, chains of 828 or 829 cycles against
                  views. Nothing rechecked the chip tree's balance, and the  equivalence take the patched RTL, its chains grow by     824 to 826). Sign-off of savaii_eq_eco on chip
                  change of the chip's file list and chain lengths was not   three or four, and its balance is checked again on the   run 29 ran and failed on the frozen chip's own
                  stated.                                                    new views.                                               misses. Its frozen check was refused, because
                                                                                                                                      the chip's database is byte-identical by
                                                                                                                                      design, and is left to a byte comparison. make
                                                                                                                                      check-targets-savaii_eq on the ECO, which
                                                                                                                                      would check the balance again, has not run
                                                                                                                                      (open).
   E18  minor     The one difference at the ports after reset left out the   The differences in functional and in shift mode are      bench runs window and window_reset read 0 and
                  longer chains in shift mode, the ring reads and the        given apart.                                             109 after RST_N (pass). make scan-shift-routed
                  adaptation.                                                                                                         on the ECO's netlists passes, 256 bits
                                                                                                                                      compared a chain, 0 wrong.
   E19  minor     A core soft reset taken to recover reopens the window      Stated in the Resets table and the window outcomes. The  bench run window_reset (passes). After a core
                  while CTRL and MU keep their values.                       controller writes the window again after each core soft  soft reset MF_WIN_LAST reads 109, and with the
                                                                             reset.                                                   window written again in the frame after the
                                                                                                                                      release EQ_SOFT matches the model.
   E20  minor     No bound was given from the ring write to the first        The promises are split into partition-port and chip-pin  open at the partition port, no run watches it.
                  affected soft symbol, and one window over all 11 rows and  checks. The window is written 10 to 22 core edges after  The chip-pin bounds are not simulated either,
                  a read returning the bound in use can be checked only      the ring edge that carries the write (34 during an       and the window runs check only that a write
                  inside the partition.                                      estimator load), derived from the RTL, with symbol       with RX_CLK running takes effect within its
                                                                             bounds from it.                                          ring frames.
   E21  minor     The area share used 372,206 um2 (synthesis with ABC        About 4,860 um2 against 360,086 um2, about 1.35%.        the ECO on partition run 27, 400 cells added
                  buffers), while Die size gives 360,086 um2.                                                                         and cell area 439,513 to 445,029 um2, so 5,516
                                                                                                                                      um2 (about 1.5%) with the routed repairs
   E22  minor     No write order was given for narrowing or widening.        Either order keeps the window in between non-empty.      bench runs window and window_reset narrow
                                                                                                                                      (LAST 27) and widen (FIRST 2) by one bound
                                                                                                                                      with RX_CLK running (pass). Both bounds are
                                                                                                                                      changed together only with RX_CLK stopped, so
                                                                                                                                      the window in between is never used and the
                                                                                                                                      order is open.
   ==== ========= ========================================================== ======================================================== ==============================================
