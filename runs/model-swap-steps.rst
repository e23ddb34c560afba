Model: slicer error step at tap swaps
=====================================

Runs of the bit-exact model on streams of 22 to 28 fields, with the estimator
and equalizer at their reset settings, to see the slicer error step at every
swap of a moving pre-echo rather than at the five swaps of the seven-field
preecho case (0.799 dB on the bench). They decided the known-sidelobe term of
the tap formula and the long preecho case, and showed that the 1.0 dB limit is
not met at every swap.

Cause
-----

Over long runs the worst swap of a run reached 1.2 to 4.8 dB with the
preecho case's channel and up to 5.5 dB on a channel without echo. In every
such swap one tap had moved by 2, most often tap 92 (lag 65). The PN511's
aperiodic autocorrelation at shift 63 and the segment sync put a fixed
sidelobe of -1.33 tap steps there in every channel, and the data ahead of the
field sync segment moves the estimate by about 0.1 tap step from field to
field, so the tap went between 0 and -2 across the coring edge at 1.5. The
feedback taps settle on a new filter over about 4,300 symbols, so the segment
after the swap took the whole change (P 29 to 103, 5.56 dB, on a channel
without echo).

Taking the main path's known sidelobes off the in-phase taps before rounding
(specification, Channel estimator, step 5) keeps tap 92 at 0. The swaps that
still move a tap are those where a component crosses a rounding edge on its
own, mostly the image of the pre-echo in the first estimate fading over the
next fields.

What remains is the field sync segment itself. Its symbols are all +5 or -5
(mean square 25 against 21), and with a moving pre-echo beyond the feedforward
taps most of P is ISI, so the segment after a swap reads higher even when the
swap moves no tap. The record "Model: step sizes, tap coring and the tap-swap
figure" found the same cause on the seven-field case.

Figures
-------

``make swap-steps`` at commit ed002b9 (78 runs, 1,689 swaps after the first,
138 s on four processes). The column before the term is the same run with a
zero table.

.. table:: model/swap_steps.py

   ====================================== ==================== ====================
   figure                                 zero table           known sidelobes
   ====================================== ==================== ====================
   worst swap                             5.53 dB              1.71 dB
   swaps over 1.0 dB                      308                  168
   swaps that move a tap                  443, mean 1.29 dB    144, mean 0.69 dB
   of these over 1.0 dB                   215                  27
   swaps that move no tap                 1,246, mean 0.59 dB  1,545, mean 0.65 dB
   of these over 1.0 dB (worst)           93 (1.67 dB)         141 (1.71 dB)
   preecho case, mse_step_db (20 swaps)   1.67 dB              1.08 dB
   ====================================== ==================== ====================

The long preecho case gives 1.08 dB at its third counted swap, where tap 46
of the quadrature rail goes from 2 to 0 as the pre-echo's image in the first
estimate fades, and 0.97 dB at most at the other 19, which move no tap. The
seven-field case that it replaced gave 1.06 dB with the term against
0.80 dB without: the term took away spurious taps at 92 and 85, the segment
before its second swap fell from 145 to 112, and the fading pre-echo image at
tap 54 then showed more.

Other changes were tried in trial code that is not kept, on 52 of these runs
(18 moving pre-echo channels and 6 with near echoes at 30 and 34 dB, and the
channel without echo at 30 to 37 dB):

.. table:: Trial changes, 52 runs, 1,126 swaps

   ============================================== ========== =========== ====================
   change                                         worst swap over 1.0 dB swaps moving a tap
   ============================================== ========== =========== ====================
   none                                           5.42 dB    163         251, 101 over 1.0 dB
   known sidelobes                                1.41 dB    85          94, 11 over
   hysteresis of 1/4 tap step on the loaded taps  5.51 dB    100         96, 36 over
   hysteresis of 1/2 tap step                     4.41 dB    96          77, 33 over
   known sidelobes, hysteresis of 1/4             1.42 dB    81          58, 6 over
   known sidelobes, hysteresis of 1/2             1.81 dB    94          57, 19 over
   first-order feedback correction at the swap    1.37 dB    82          251, 13 over
   known sidelobes, feedback correction           1.43 dB    84          94, 6 over
   all three, hysteresis of 1/4                   1.43 dB    79          58, 3 over
   taps frozen after the first estimate           1.43 dB    89          none
   ============================================== ========== =========== ====================

Hysteresis alone keeps what the first estimate, made from one field and so
with the most data noise, rounds to 2 where a known sidelobe adds to the noise,
and drops it later with the same step (tap 109, with 0.69 tap step of known
sidelobe, went from 2 to 0 with 4.02 dB on a channel without echo). A wide
band also holds a fading pre-echo image longer. The feedback correction (each
feedback tap moved by the change of the post-filter response at its first
update after the swap) lowers the step of a moved tap (13 of 251 such swaps
over 1.0 dB, against 101), but needs the old and new taps at every row update,
more than the estimator and DFE can hold without a new SRAM. Neither lowered
the worst swap, which is set by swaps that move no tap: with the taps frozen
after the first estimate the worst swap was still 1.43 dB. The sidelobe term
alone was kept.

The slicer error by source
--------------------------

``python3 model/swap_isi.py --seeds 4 --jobs 2``, on the model of commit
16a789b, unchanged since (26 s), runs four channels inside the conditions of
the limit, each over four noise draws of 21 or 25 fields, and fits the error
of the segment before each swap and of the field sync segment after it on
the symbols sent. "Pre-echo ISI" is the part that follows the symbols within
6 of the moving pre-echo's position; figures are means over the swaps, in
soft units squared.

.. table:: model/swap_isi.py, segment before the swap to field sync segment after it

   ============================================ ============== ========== ========= ========== =========
   channel                                      worst of runs  over 1 dB  P         pre-echo   other ISI
   ============================================ ============== ========== ========= ========== =========
   0.1 real from 10, 3 segments, noise 3        0.72 to 1.13   2 of 92    291, 333  212, 254   86, 77
   0.05 real from 20, 4 segments, noise 2       0.99 to 1.31   8 of 76    88, 105   55, 65     23, 26
   0.08 at -90 deg from 24, 3 segments, 30 dB   1.02 to 1.15   7 of 92    115, 133  64, 76     26, 29
   0.1 real from 12 beside 0.2 at 2, noise 3    0.82 to 1.11   3 of 76    288, 334  215, 265   76, 61
   ============================================ ============== ========== ========= ========== =========

The moving pre-echo's ISI is 55 to 75% of P before the swap and grows by
1.18 to 1.23 in the field sync segment, 25/21 (1.19) being the ratio of the
symbols' mean squares; the other ISI (among it the quadrature rail's
precursor 6 symbols ahead and an error of the cursor's gain) changes by
less. The pre-echo's ISI is its precursor at its present position, through the matched
filter's main tap: the taps of a swap come from estimates made at earlier
field syncs, when the pre-echo lay one or more symbols later, and the three
feedforward taps ahead of the cursor do not reach 10 symbols. A tap that
cancelled the pre-echo where the last estimate saw it would add a second
precursor of the same size one symbol away. With that part of P fixed by
the channel, the field sync segment reads 0.58 to 0.77 dB above the segment
before it on average, and the spread between segments takes some swaps over
1.0 dB. No change within the structure that lowers that part was found; the
trial changes above, which act on the taps, leave it as it is.

The bench
---------

The RTL takes the term off from commit 05ad7d3, and the chip bench holds the
22-field case from commit 1b805ff. There ``signoff run --only design,bench``
passed all ten runs and printed ``FIGURE mse_step_db 1.081``, the model's
figure, at the same 20 swaps. The preecho run took 11 to 13 s of the bench's
33 to 41 s.

Not checked
-----------

Real VSB quadrature rails (the model's is a short FIR of half the Hilbert
amplitude) and channels beyond the model's verification set.
