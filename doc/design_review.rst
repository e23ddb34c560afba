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
   R4   serious   A capture window inside the field sync segment covered lags  CAP is a circular buffer frozen 616 samples after       bench run preecho with pre-echoes 24 to 30
                  -4 to +251, so a pre-echo 2 us early got no tap.             detection, so lags cover -128 to +127.                  symbols early (passes, 0.80 dB)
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
   P2   serious   At a tap swap the feedback taps stay set for the old matched Not changed. The acquisition steps now apply only until bench run preecho (0.80 dB, passes); model
                  filter, so the error rise after a moving pre-echo's swap can a training window has completed, which took the figure  record in runs/
                  exceed 1 dB.                                                 from 1.19 to 0.80 dB; the feedback taps still start
                                                                               from the old filter's values.
   P3   serious   An RX reset during capture left a PN511 with a gap in CAP,   The first sample after any drop or RX reset carries a   model/check.py (26 checks); bench run reset_rx
                  giving a false echo, and training ran off its reference.     discontinuity flag that clears segment lock, aborts an  (properties only)
                                                                               armed capture, restarts the fill count and ends
                                                                               training.
   P4   serious   A ring reset could let the request toggle reach the core     The toggle has two more synchronizer stages than the    bench run reset_ring (equal synchronizer delays
                  before the reset, so the core ran a stale access.            ring reset, which also clears them, and the ring side   only; the unequal case is argued, not simulated)
                                                                               waits for the core's report.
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
   D6   minor     RING_RST_N arriving within the skew between the ring and     Open; the window is the reset-tree skew, and no check   open
                  core reset trees at the capturing core edge could capture    covers it yet.
                  command fields while they are cleared.
   ==== ========= ============================================================ ======================================================= ================================================
