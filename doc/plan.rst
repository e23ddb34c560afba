Savaii-EQ specification
=======================

Savaii-EQ is an 8-VSB channel equalizer in IHP SG13G2. It receives carrier- and
timing-recovered complex symbols from a demodulator, filters them with a
matched filter whose taps come from its own channel estimate, equalizes the
result with a decision-feedback equalizer (DFE) and returns 10-bit soft
symbols. The core clock is 137.5 MHz and one symbol is processed in a frame of
12 core cycles, so the core sustains 11.458 MSym/s against a maximum input
rate of 11.4 MSym/s. The matched filter and its six SRAM macros form the
hardened partition ``eq_mf``. Everything else sits at the chip level
``savaii_eq``.

Frame facts (segment of 832 symbols, four segment sync symbols, the field sync
segment with its PN511 sequence) follow ATSC A/53 Part 2, section 5.3 (data
segment and data field synchronization). Port timing, the register ring and the
register map are given in the interface document.

Data flow
---------

Symbols enter on the west pads as double-data-rate samples (I on the rising
edge of RX_CLK, Q on the falling edge). ``eq_rx`` captures them, passes them
through an asynchronous FIFO into the core domain, finds segment sync and field
sync, and hands one sample a frame to the core. ``eq_mf`` writes the sample
into its delay line and computes the matched-filter output. ``eq_chest``
captures the samples around each field sync, correlates them with the PN511,
averages the estimate over fields and loads new taps into the partition's
shadow bank. ``eq_dfe`` applies 11 complex feedforward taps and 110 real
feedback taps, slices the result to eight levels and adapts by LMS. ``eq_out``
presents the soft symbols and flags on the east pads with the forwarded clock
OUT_CLK. ``eq_ring`` runs the register ring and answers every register access.

.. table:: Units

   ============ ========= ================================================= =============== ===============
   unit         level     function                                          macros          cells
   ============ ========= ================================================= =============== ===============
   eq_rx        chip      DDR capture, RX FIFO, segment and field sync      none            900
   eq_seq       chip      frame counter, symbol or bubble decision          none            20
   eq_mf        partition delay line, lanes, adder tree, tap banks          DL0-3, TAP0-1   19,900
   eq_chest     chip      capture, correlation, averaging, tap loading      CAP, EST        6,800
   eq_dfe       chip      feedforward, feedback, slicer, LMS                FB0-2           18,800
   eq_out       chip      OUT_CLK divider, output registers                 none            20
   eq_ring      chip      ring, handshake, registers, decode, arbitration   none            760
   eq_clkrst    chip      reset synchronizers, test clock muxes             none            30
   ============ ========= ================================================= =============== ===============

The number of matched-filter lanes is the parameter ``LANES`` of ``eq_mf``
(10, giving 110 taps over 10.2 us). Values from 8 to 10 are accepted. The
tap row width bounds it at 10, because a lane's tap takes 12 bits and a tap
macro holds five lanes.

The cell counts above come from the units' first synthesis (Yosys and ABC
against the slow library, before scan and buffering), and add up to about
47,000 cells, against about 31,000 first estimated. The feedback products
(ten 19 x 3 products a slot) and the four feedforward multipliers set the
DFE's size, and the lanes set the partition's. LANES = 8 would save about
3,900 cells but shortens the span to 88 taps, which reach 58 symbols ahead of
the cursor against 80. LANES stays at 10, and the planned size is about 47,000
cells.

Symbol frame
------------

``eq_seq`` counts slots 0 to 11 of every frame on CORE_CLK. In slot 6 it pops
the RX FIFO if the FIFO was not empty in slot 5, and the next frame is then a
symbol frame that carries the popped sample, unless a reset of the FIFO in
slot 6 leaves nothing to pop. Otherwise the next frame is a
bubble. A sample
is presented to the core with its flags from slot 0 to slot 11 of its symbol
frame.

Slot 0 is the write slot of every macro that the symbol pipeline reads. Slots 1
to 11 read the 11 rows of the delay line, the live tap bank and the feedback
taps. Register-port accesses use slot 0 of every frame, symbol frame or bubble,
so a register access never waits for symbols.

In a bubble the symbol-driven writes (delay-line row, capture sample) and all
symbol state stop. Every pipeline that began in a symbol frame runs to its end
in the following cycles whatever those frames are. The DFE advances only in
its own frames, which follow the matched filter's by two frames (see below),
so every value that leaves the chip depends only on the symbol sequence and
never on where bubbles fall. At 10.762 MSym/s about 6% of frames are bubbles,
and at 11.4 MSym/s about 0.5%.

Symbols are numbered by the sample index n, counted in symbol frames. Frame
F(n) is the symbol frame of sample n. The units keep these offsets.

.. table:: Slot offsets (chip slots, counted from the frame's slot 0)

   ============================================== ================================================================
   event                                          when
   ============================================== ================================================================
   FIFO pop and symbol decision                   slot 6 of F(n) - 1
   sample n and its flags at the units            slots 0 to 11 of F(n)
   delay-line row n written                       slot 0 of F(n), partition slot 0
   delay-line rows n-10 to n read                 slots 1 to 11 of F(n), partition slots
   capture sample n written (CAP)                 slot 0 of F(n) + 1
   ``mf_valid`` with m[n] at the partition port   slot 11 of F(n) + 1
   DFE frame D(n) of symbol n                     frame F(n) + 2
   close of symbol n (decision, soft)             slot 4 of D(n+1), error in slot 5
   feedback LMS row write of symbol n             slot 0 of D(n) + 1
   soft symbol n at ``eq_out``                    loaded in slot 6 of D(n+1), seen from slot 7, launched at slot 9
   register-port write                            slot 0 of any frame
   ============================================== ================================================================

The partition registers every input, so its own slot counter runs one cycle
behind the chip's. "Partition slot s" is chip slot s + 1.

Number formats
--------------

All values are two's complement. Shifts written ``>>`` are arithmetic (floor
division by a power of two). ``round(v, s)`` is ``(v + 2**(s-1)) >> s`` for
s > 0 and v for s = 0. ``sat(v, w)`` clamps v to a w-bit signed range
[-2**(w-1), 2**(w-1) - 1]. ``clamp(v, a, b)`` clamps v to [a, b].

.. table:: Widths at each stage

   ===================================== ========================= =========================================
   value                                 format                    note
   ===================================== ========================= =========================================
   input sample x[n]                     10-bit I, 10-bit Q        level L of the I rail near 32 L
   delay-line row                        20 bits a lane            {I, Q}, 200 of 256 bits
   matched-filter tap t[k]               6-bit I, 6-bit Q          [-31, 31], row field {I, Q}
   lane product sum s[n]                 25 bits I and Q           exact
   matched-filter output m[n]            12-bit I, 12-bit Q        sat(round(s, 4), 12)
   feedforward tap f[k]                  16-bit I, 16-bit Q        unity is 8192
   feedforward sum yff[n]                17 bits                   sat(round(sum, 13), 17)
   feedback tap b[k], k = 1 to 110       19 bits                   units of 2**-10 of a soft unit
   decision d[n]                         odd value in [-7, 7]      3-bit code
   slicer input z[n]                     32 bits                   yff[n] * 1024 minus feedback
   soft symbol y[n]                      10 bits                   sat(z >> 10, 10), level L near 32 L
   error e[n]                            8 bits                    soft units
   channel estimate h[l]                 19-bit I and Q            correlation over 511 symbols
   averaged estimate E[l]                16-bit I, 16-bit Q        held in EST
   ===================================== ========================= =========================================

The demodulator is expected to remove the pilot and to scale the I rail so that
symbol level L (L in -7, -5, ..., 7) arrives near 32 L. The Q rail carries the
quadrature component of the VSB signal. The soft output uses the same scale.

Receive unit
------------

RX_D is captured on both edges of RX_CLK, I on the rising edge and Q on the
following falling edge. The pair is written into a four-entry ring on the next
rising edge, and the ring's write pointer crosses to CORE_CLK in Gray code. The
core side takes each new pair one cycle after the synchronized pointer shows
it and writes it into an 8-entry FIFO, whose entries hold I, Q and a
discontinuity flag. When the FIFO is full and not popped in the same cycle,
the sample is dropped and the sticky status bit RX_OVERFLOW is set. The next sample written after a drop, or
the first after a reset of the FIFO, carries the discontinuity flag.

RX_CLK stops whenever the demodulator has no symbols, so the RX_CLK side takes
no value from the core side. Whether a sample is kept is decided on the core
side alone, against the FIFO's own fill, and a stop of any length never drops
a sample.

Segment sync is found from the sign of I, zero counting as positive. The
segment sync pattern (+5, -5, -5, +5) gives the sign pattern (+, -, -, +) on
four consecutive samples. A
segment counter c runs from 0 to 831 on every sample, c = 0 being the first
segment sync symbol. A confidence counter q runs from 0 to 7.

- While q = 0 (search), every sample whose last four signs match the pattern
  sets c = 3 and q = 1.
- Otherwise, at c = 3 a match increments q (up to 7) and a mismatch decrements
  it.
- Segment sync is locked while q >= 3. A sample with c = 0 while locked
  carries the segment flag.
- A sample with the discontinuity flag clears q and is not matched in search.
- After reset the sign history reads as all positive and c is 831.

With random data the four-symbol pattern also matches about one sample in 16,
and each false match is rejected one segment later. Acquisition therefore takes
a median of about 30 segments (2.3 ms at 10.762 MSym/s) from random data, and
about one acquisition in ten reports lock on a wrong phase for about a segment
before it finds the right one.

Field sync is found by pattern, so fields can be spaced closely. While segment
sync is locked, the sample at c = 27 carries the field-sync flag if the signs
of I of the 24 samples at c = 4 to 27 differ from the first 24 PN511 symbols in
at most one place. That sample is called n_fs. It is the 24th PN511 symbol, so
the PN511 starts at n_fs - 23 and its segment at n_fs - 27.

The PN511 comes from the generator x^9 + x^7 + x^6 + x^4 + x^3 + x + 1 loaded
with 010000000, as in ATSC A/53 Part 2, section 5.3. Bit 1 is sent as +5 and
bit 0 as -5. The PN63 that follows it comes from x^6 + x + 1 loaded with
100111, in the same shift register form (stages X1 to X6, output from the
last, which is fed back into X1). ``model/pn511.py`` lists both sequences.

Matched filter (eq_mf)
----------------------

The delay line holds, in the column of lane k at row address a, the sample
x[a - 11k]. Addresses count modulo 16. For symbol n, partition slot j + 1
(j = 0 to 10) reads address n - 10 + j, so lane k forms the products for tap
11k + 10 - j. The row written in slot 0 of frame F(n) is row n. It is the row
read in slot 1 of the previous symbol frame (address n - 11), shifted by one
lane, with x[n] in lane 0. That slot-1 read is kept in a register that loads
only in symbol frames.

Each slot, lane k multiplies its delay sample by its tap of the live bank:

    p = x * t,  p_I = x_I t_I - x_Q t_Q,  p_Q = x_I t_Q + x_Q t_I

The adder tree sums the lanes, and the accumulator sums the 11 slots:

    s[n] = sum over k = 0 .. 11 LANES - 1 of t[k] x[n - k]
    m[n] = sat(round(s[n], 4), 12), I and Q separately

Tap k sits in row j = 10 - (k mod 11) of its bank, lane k div 11. Lanes 0 to
4 are in TAP0 and lanes 5 to 9 in TAP1. Bank b uses macro rows 16 b + j.

Bank swap
~~~~~~~~~

One bank is live and the other is the shadow. ``ctl_shadow_ready`` marks the
shadow as ready. At the end of the symbol frame of a sample that carries the
field-sync flag, a ready shadow becomes live and the flag clears. So m[n] uses
the new bank exactly for n > n_fs. A ready mark counts for that swap if
``ctl_shadow_ready`` pulses by chip slot 10 of F(n_fs), or if the register
write that sets it is acknowledged by chip slot 0 of F(n_fs) + 1. A later mark
waits for the next field sync. ``ctl_live_valid`` rises at the first swap
after reset. Until then the live bank is bank 0 and the filter uses zero taps,
though register reads of bank 0 return what was written for taps inside the
tap window (ECO).

Row valid flags
~~~~~~~~~~~~~~~

Every row of the delay line, of the tap banks and of the feedback taps has a
valid flag, one for the row across all its macros. A reset of the row's domain
clears it. A row whose flag is clear reads as zero, and a masked write to it
writes zero to every other field of the row and sets the flag. Power-up
contents of a macro therefore never reach an output.

In the matched filter a lane multiplies only in a read slot after the first
bank swap, with the delay row and the tap row of that slot both valid. In
every other slot the lane's sample and its tap are both zero, because a zero
tap alone would still carry an unwritten delay row's unknown contents through
the product in four-state simulation. Every soft symbol presented with
OUT_VALID after a reset is therefore known. Until the first bank swap m[n] is
zero, so y[n] is zero unless a feedback tap has been written through the
register ring.

Channel estimator (eq_chest)
----------------------------

CAP is a circular buffer of 768 samples, three to a row, written with one
sample a symbol frame. Sample n, counted from the first sample after reset,
goes to position n mod 768, which is row (n mod 768) div 3 and field
n mod 3. A fill count (up to 768) counts samples written since
the last reset, discontinuity or freeze. A sample with the discontinuity flag
clears the count and then counts as the first new sample. The estimator works in these steps.

1. Arm. At a sample carrying the field-sync flag, if the estimator is idle
   and EST_ENABLE is set at that sample,
   capture goes on for another 616 samples, so that the last one is
   n_fs + 616 and the buffer holds samples n_fs - 151 to n_fs + 616. That is
   the PN511 starting at window sample 128. A discontinuity in this time
   aborts the estimate, and capture simply runs on with the fill count that
   the discontinuity restarted.
2. Freeze. After the 616th sample, capture stops. If the fill count is below
   768, the estimate is abandoned and capture resumes.
3. Correlate. For lags l = 0 to 255, with w[i] the window's samples (w[0] the
   oldest) and p[j] = +1 or -1 the PN511 bits,

       h[l] = sum over j = 0 .. 510 of p[j] w[l + j]

   Lag 128 is the path that segment and field sync were found on. Lags 0 to
   127 are pre-echoes up to 128 symbols (11.9 us) early, and 129 to 255
   post-echoes up to 127 symbols late. Once every CAP row has been read,
   capture resumes with a fill count of zero.
4. Average. The first estimate after a core reset is written, later ones are
   averaged:

       g[l] = h[l] >> 3
       E[l] = g[l]                       (first field after reset)
       E[l] = E[l] + ((g[l] - E[l]) >> 2)  (later fields)

5. Taps. The window of 11 LANES lags ends at lag 157, so that lag 128 (the
   cursor) falls on tap 29. With P the largest magnitude of E_I[l] and E_Q[l]
   over the window (P = 0 gives all-zero taps) and R = floor(2**21 / P), tap k is
   the conjugate of lag 157 - k, with the main path's known sidelobe S taken
   off the in-phase rail:

       t_I[k] = clamp(round(31 R E_I[157 - k] - 2**17 S[157 - k], 21), -31, 31)
       t_Q[k] = clamp(round(-31 R E_Q[157 - k], 21), -31, 31)

   A component of magnitude 1 is then set to zero. The floor that remains in
   the estimate (the data segment ahead of the field sync, noise and the
   sidelobes of other paths) does not average away, and taps of magnitude 1
   ahead of the cursor would leave precursor ISI that the equalizer cannot
   cancel.

6. Load. The taps are written into the shadow bank through the partition's
   register port, one a frame, and ``ctl_shadow_ready`` is pulsed after the
   last write. The estimator is then idle.

S[l] is the correlation of the PN511 with the symbols c[i] that every field
sync segment puts into window sample i, counted as signs: the segment sync at
124 to 127 (+1, -1, -1, +1), the PN511 at 128 to 638 and the first PN63 at
639 to 701, with c[i] = 0 elsewhere:

    S[l] = sum over j = 0 .. 510 of p[j] c[l + j],  S[128] = 0

The middle PN63, whose sign alternates between fields, starts at sample 702
and reaches no lag of the window. While the main path holds the peak P, its
sidelobe at lag l is 31 S[l] / 511 tap steps, and S[l] / 16 is about 3%
more. Without the term, the sidelobe at lag 65 (-1.33 tap steps, mostly the
PN511's aperiodic autocorrelation at shift 63) lies on the coring edge, and
tap 92 moves between 0 and -2 from one estimate to the next in every channel.
S takes 6 bits and is a constant of the tap index, so the estimator can add
-2**17 S to the rounding offset of the in-phase product.

.. table:: S[157 - k] for tap k = 11 L + i, lane L by row and i by column

   ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
   L      0    1    2    3    4    5    6    7    8    9    10
   ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
   0      -9   -1   3    3    7    -5   7    -5   -3   3    -13
   1      -7   5    -5   -5   -5   -5   -3   -11  -7   -9   -3
   2      -5   -5   1    5    1    -1   -3   0    -3   -1   1
   3      1    0    -1   -2   1    -8   -5   -6   -7   -8   -7
   4      -4   -3   -2   -1   -8   1    6    -3   6    -3   4
   5      1    6    1    2    5    2    -13  0    7    2    -7
   6      -2   7    0    -1   -2   -3   4    5    6    -1   4
   7      5    2    1    -4   -3   2    -7   -10  -15  -2   3
   8      -10  1    4    -3   -22  3    2    -5   12   1    2
   9      1    2    -7   10   -3   10   -7   -2   11   6    11
   ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

CAP is written only in slot 0. The estimator reads CAP and reads and writes
EST in any slot, because it is their only user. Eight lags are correlated at
a time, so capture resumes within 500 frames of the freeze, and steps 3 to 6
take at most 620 frames while the partition port is free. Field syncs that arrive while the estimator is
busy are ignored by it, though they still swap banks and start training.

The shortest field spacing that gives a fresh estimate every field is 2
segments (1,664 symbols): capture resumes within 500 frames of the freeze and
must hold 768 new samples by the next freeze. The load completes within 1,350
symbols of the field sync that armed the estimator, so with that spacing the
shadow is always ready at the next field sync. Tests space fields 3 or 4
segments apart. A field sync that finds the shadow not ready (a load still
under way, or EST_ENABLE clear and no ready mark from the ring) leaves the live
bank in use, and the swap waits for a later field sync.

Equalizer (eq_dfe)
------------------

DFE frames
~~~~~~~~~~

The DFE processes symbol n in its frame D(n) = F(n) + 2, the second frame after
the sample's symbol frame. Each pipeline stage belongs to its DFE frame, and
the last stages finish in slots 0 to 2 of the frame after it, whatever that
frame is, so the DFE's arithmetic depends only on n. In D(n):

- slot 0: m[n] enters the history (m history holds m[n] to m[n-12]) and
  d[n-2] enters the decision history;
- slots 1 to 11: feedforward tap k is multiplied in slot k + 1, and its update
  with e[n-2] is formed over slots k to k + 2 and written at the end of slot
  k + 2 (tap 10 in slot 0 of the next frame);
  feedback row (u + j) mod 11 is read in slot j + 1, with u = n mod 11;
- slot 4: symbol n - 1 is closed, and its error follows in slot 5;
- slots 6 to 11: the feedback update of row u is formed.

The partial sum of symbol n completes in slot 2 of the next frame, and its
close happens in slot 4 of D(n+1). Two closes are at least one frame apart, so
the close is not a loop of one cycle. It is still built as one
register-to-register cycle from registered yff * 1024 - P, b[1] and d[n-1].
MU is sampled at each close (the step sizes travel with the error),
DD_ENABLE in slot 0 of D(n), and ``live_valid`` in slot 0 of D(n_fs).

Feedforward
~~~~~~~~~~~

    yff[n] = sat(round(sum over k = 0 .. 10 of (f_I[k] m_I[n-k] - f_Q[k] m_Q[n-k]), 13), 17)

The taps used for symbol n include the updates made with errors up to e[n-3].
In D(n), after tap k has been used, it is updated with e[n-2]:

    f_I[k] += round(e[n-2] m_I[n-2-k], SF)
    f_Q[k] -= round(e[n-2] m_Q[n-2-k], SF)

both saturated to 16 bits. After reset f[3] = 4096 and every other tap is zero.

Feedback, close and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Row r of the feedback taps holds taps 10r + 1 to 10r + 10. The partial sum of
symbol n leaves out the nearest tap:

    P[n] = sum over k = 2 .. 110 of b[k] d[n-k]

with the taps as read in D(n). The close adds the nearest tap and slices, in
one register-to-register cycle:

    z[n] = yff[n] * 1024 - P[n] - b[1] d[n-1]
    d[n] = clamp(2 (z[n] >> 16) + 1, -7, 7)
    y[n] = sat(z[n] >> 10, 10)

b[1] is the value read with row 0 in D(n). Decisions before the first close
after reset are zero.

Adaptation
~~~~~~~~~~

The error is taken against the training reference during training and against
the decision otherwise. Whether an error adapts, and with which step size,
follows the mode of that error's own symbol (n - 2 for the feedforward update,
n - 1 for the feedback update).

    e[n] = sat((32 r[n] * 1024 - z[n]) >> 10, 8)

The feedback row read in slot 1 of D(n) (row u = n mod 11) is updated with
e[n-1] and written in slot 0 of the next frame:

    b[k] -= round(e[n-1] d[n-1-k] * 1024, SB),  k = 10u + 1 .. 10u + 10

saturated to 19 bits. The next read of that row for an update is 11 DFE frames
later, after the write. An error that does not adapt (see modes) gives no
update.

.. table:: Step sizes (register MU, reset values)

   ============= ============ ===============
   step          acquisition  tracking
   ============= ============ ===============
   SF (forward)  11           13
   SB (feedback) 12           13
   ============= ============ ===============

The acquisition steps apply to training symbols until a training window has
completed since reset (STATUS bit TRAINED), since the taps then start from
their reset values. Every later training window and decision-directed
operation use the tracking steps. Larger steps in later windows would add tap
noise in exactly the field sync segment that follows each bank swap.

Modes
~~~~~

- Idle: from reset until the first bank swap. No tap adapts.
- Training: for n = n_fs + 9 to n_fs + 519 after each field sync, while a bank
  is live, r[n] is the PN511 symbol p[n - n_fs - 9] times 5. The first
  training window after reset must complete before decision mode starts.
- Decision-directed: outside training windows, once a training window has
  completed and DD_ENABLE is set, r[n] = d[n].
- A sample carrying the discontinuity flag, from n_fs + 1 on, ends the
  training window of that field sync, whether the window has opened or not.
  That symbol and the rest of the window do not train, and a window cut short
  does not count as completed.

The soft symbol y[n] carries a[n - 32], the symbol sent 32 samples earlier on
the main path: 29 from the matched-filter cursor and 3 from the feedforward
cursor. So the output flags are delayed to match. SEG_SYNC is the segment flag
of sample n - 32, and FIELD_SYNC is the field-sync flag of sample n - 5, which
marks the output symbol that carries the first segment sync symbol of the
field sync segment.

Limits of the structure
~~~~~~~~~~~~~~~~~~~~~~~

The combined response of the channel and its matched filter is the channel's
autocorrelation, which is symmetric about the cursor. Every echo at a distance
of D symbols inside the filter's span (up to 80 symbols early and 29 late),
early or late, therefore appears at the matched filter's output both D symbols
after and D symbols before the cursor. The feedback taps cancel the first. Only
three feedforward taps lie ahead of the cursor. They reach the precursor only
for D of 3 or less, and even then cancel it only to first order. An echo
of amplitude a gives a precursor of about a at -D, and the feedforward tap that
cancels it leaves about a^2 at -2D, which no feedforward tap reaches for D of 2
or more. Far echoes are reduced by the factor 1 + a^2 of the main path's energy
and otherwise pass to the slicer. The design therefore serves far echoes of
small amplitude (about 0.1 and below) and near echoes up to about 0.2 of the
main path.

The test channels serve the bit-exact comparison of the RTL with the model,
not a measure of the error rate. The preecho case keeps within the limits
above. The workload and sync cases carry a near echo of 0.25 one symbol late,
and the bubbles case one of 0.3, and decision errors are expected in these
three cases. Because the testbench compares every soft symbol with the model,
a wrong decision and the tap updates that follow from it are checked like any
other symbol.

At a bank swap the feedback taps keep the values adapted to the old matched
filter, and one feedback row is updated every 11 symbols, so the feedback taps
settle on the new filter with a time constant of about 4,300 symbols at the
tracking step. The segment after a swap therefore carries the whole change. A
tap that moves by 2 (the smallest move past coring) behind the cursor adds
ISI of about (2/31)^2 of the symbol power, some 90 units squared at the soft
output's scale, which is several dB at 30 dB SNR. The known-sidelobe term of
the estimator keeps the main path's in-phase sidelobes off the coring edge.
Taps still move when another component of the estimate lies on a rounding
edge (in the model's near-echo channels a quadrature tap at 1.5 moves at a few
swaps of 22), and when the image of a moving pre-echo in the first estimate
decays over the following fields.

A pre-echo that moves within about 8 symbols of the main path is not
followed. The feedforward taps adapt over thousands of symbols, so in the
model a real pre-echo of 0.05 to 0.2 moving between 1 and 3 symbols early
raises the slicer error by 2.5 to 10 dB at each move, whether or not a swap
goes with it, against 0.55 dB held still. The slicer error limit is therefore
promised for pre-echoes from about 10 to 40 symbols early, where a move away
from a swap raised it by at most 0.64 dB in the model.

A field sync segment carries more slicer error than a data segment even when
no tap moves. Its symbols are all +5 or -5, so the residual ISI that the
structure leaves (far pre-echoes, and the precursor of the quadrature rail
beyond the three precursor feedforward taps) has 25/21 of the power that it
has in data, 0.76 dB more. Where that ISI is most of P, as with a moving
pre-echo of 0.05 to 0.1, the field sync segment reads about 0.65 dB above the
data segment before it, and P varies from segment to segment by about 0.3 dB
(one standard deviation). ``mse_step_db`` takes P_after from the field sync
segment, so it exceeds the requirement's 1 dB at about one swap in ten over
the model's verification channels with no tap moving at all.

These figures rest on the model's quadrature rail, a short antisymmetric FIR
of about half the Hilbert transform's amplitude (``model/channel.py``). With a
rail of the full amplitude the model's slicer error in data segments is about
3.5 times larger at 30 dB SNR, most of it ISI 14 to 18 symbols ahead of the
cursor, and the field sync segment's excess at swaps that move no tap falls to
-0.2 dB on average. The chip's slicer error on a real 8-VSB signal is
therefore not measured by these cases.

Output unit (eq_out)
--------------------

OUT_CLK is CORE_CLK divided by 12, high from slot 3 to slot 8. Its falling
edge, at the start of slot 9, launches EQ_SOFT, OUT_VALID, SEG_SYNC and
FIELD_SYNC from registers clocked by the divided clock. OUT_VALID is high for
the OUT_CLK period that follows a close and low otherwise, so every soft
symbol is presented once. The board samples on the rising edge of OUT_CLK,
43.6 ns after the data is launched.

Clocks and modes
----------------

.. table:: Clocks

   ========== ================== =========================== ======================================
   clock      source             period                      domain
   ========== ================== =========================== ======================================
   CORE_CLK   pad, south         7.2727 ns func, 50 ns shift every core register and the partition
   RX_CLK     pad, west          87.719 ns (11.4 MHz)        DDR capture, FIFO write side
   RING_CLK   pad, north         100 ns                      ring shift register and frame logic
   OUT_CLK    CORE_CLK / 12      87.2724 ns                  output registers, on its falling edge
   ========== ================== =========================== ======================================

RX_CLK and RING_CLK are asynchronous to CORE_CLK. Every crossing uses
``eq_sync`` (two flip-flops), the receive ring's Gray-coded pointer, the toggle
handshake of the ring, or, for RST_N, RING_RST_N and the CTRL soft resets, an
``eq_reset_sync`` in each domain. In ``shift`` mode TEST_MODE is high, and the
test clock muxes (``eq_clk_mux``) put the RX, ring and output registers on
CORE_CLK, which runs at 20 MHz. Clock gates (``eq_clk_gate``, sg13g2_slgcp_1)
gate registers that change once a symbol or only during estimation. Their test
enable is SCAN_EN.

Resets
------

RST_N resets the whole chip. Each reset is asserted asynchronously and
released through a two-stage synchronizer in its own domain.

.. table:: What each reset clears

   ====================== ============================================= =============================================
   reset                  clears                                        keeps
   ====================== ============================================= =============================================
   RST_N                  every register, every row valid flag          nothing
   RING_RST_N             ring shift register and frame state, the      registers, taps, datapath, the ring's
                          core side of the ring handshake               command registers
   RX soft reset (CTRL)   RX capture, FIFO pointers on both sides       core datapath, taps, registers
   core soft reset (CTRL) eq_seq, eq_rx (both sides), eq_mf,            control and status registers except
                          eq_chest, eq_dfe, eq_out, FIFO pointers,      MF_WIN_FIRST and MF_WIN_LAST (ECO), ring
                          every row valid flag, EST first-field state,
                          and with the ECO MF_WIN_FIRST and MF_WIN_LAST
   ====================== ============================================= =============================================

The ECO's window registers sit in the partition's register slave, which is
part of eq_mf, so they are the only control registers that a core soft reset
returns to their reset values (0 and 109).

After its release the RX side drops the samples of the first three RX_CLK
periods, while the release passes its synchronizer and the ring's writes wait
two more rising edges, so the first sample accepted is the one sent in the
fourth period (the fifth when the release meets an RX_CLK edge and the first
synchronizer stage takes it late). A reset of the RX FIFO clears the ring and the FIFO on both
sides. It is asserted on both sides and released by each side's synchronizer,
and the core side leaves reset first. The first sample written afterwards
carries the discontinuity flag.

While the core datapath is in reset, the register decoder answers every access
to it (reads return zero, writes are dropped), so no ring access waits on a
unit in reset.

RING_RST_N resets the ring domain. It also reaches the core side of the
handshake through its own reset synchronizer and then a second two-stage
synchronizer, so the core side takes it only as a synchronous clear and no
register there changes in mid-cycle. The core side lets an access that has
already started complete, then clears its toggle state, and reports its reset
back to the ring domain, which stays in reset until that report arrives. The
request toggle passes through two more stages than the clear, and the clear
also clears those stages, so a toggle that changes because of RING_RST_N never
starts an access, however short the reset pulse. The clear acts through one
more register than the toggle's last stage, so this holds while RING_RST_N
reaches the ring and core reset synchronizers within one core period of each
other, which the maximum delay on RING_RST_N bounds. In TEST_MODE RING_RST_N
is masked as the soft resets are.

In TEST_MODE every domain reset and the partition's ``rst_n`` come straight
from RST_N, and the soft resets are masked, so no scanned register drives a
reset during shift.

Test
----

Every register is scanned. Eight chains run through both levels, each passing
one partition segment, and are stitched by placement after global placement.
The design holds about 6,600 registers, so a chain holds about 825 (317 or 318
in the partition). Chains enter on RX_D[7:0] and leave on EQ_SOFT[7:0] through
eight muxes in front of those pads, selected by TEST_MODE. Within a chain the
registers are grouped by clock root and edge, a lock-up latch (sg13g2_dllrq_1)
sits at every change from one rising-edge group to another, and the
falling-edge registers of the RX capture come last in their part. No chain ends
on the first stage of a synchronizer. The partition declares ``scan_in[7:0]``
and ``scan_out[7:0]`` in its RTL, tied off until stitching.

In functional mode SCAN_EN is held low, so the scan data pins of the scan flops
are never selected, and their timing checks are cut in the functional
constraints.

Floorplan
---------

The chip is a 56-lead QFN with 14 pads a side: 36 signal pads, 10 core supply
pads (VDD, VSS) and 10 I/O supply pads (IOVDD, IOVSS).

.. table:: Pad order (west and east from north to south, south from east to west, north from west to east)

   ====== =========================================================================================================
   side   pads
   ====== =========================================================================================================
   west   VDD, RX_D9, RX_D8, RX_D7, RX_D6, RX_D5, RX_CLK, VSS, RX_D4, RX_D3, RX_D2, RX_D1, RX_D0, IOVSS
   east   EQ_SOFT9, EQ_SOFT8, EQ_SOFT7, EQ_SOFT6, EQ_SOFT5, IOVDD, OUT_CLK, OUT_VALID, IOVSS, EQ_SOFT4 to EQ_SOFT0
   south  FIELD_SYNC, SEG_SYNC, IOVDD, IOVSS, VDD, CORE_CLK, VSS, RST_N, VDD, VSS, SCAN_EN, TEST_MODE, IOVDD, IOVSS
   north  VDD, RING_CLK, RING_RST_N, VSS, RING_FS, RING_DI, IOVDD, RING_DO, LOCK, VDD, ALARM, VSS, IOVDD, IOVSS
   ====== =========================================================================================================

Signal pad instances are named ``u_pad_`` and the port in lower case with its
bit (``u_pad_rx_d9``, ``u_pad_core_clk``). Supply pads are named by net, side
and count (``u_pad_vdd_w0``, ``u_pad_iovss_s1``). Outputs use
sg13g2_IOPadOut16mA, the static outputs LOCK and ALARM sg13g2_IOPadOut4mA.

Die size
~~~~~~~~

The core is sized for 52% utilization of cells and macros over the core less
the process-monitor keep-out. The first estimate is 0.54 mm2 of cells and
0.60 mm2 of macros, 1.14 mm2 in all, which needs 2.19 mm2 of usable core. With
the 0.0625 mm2 keep-out, that is a core of about 1,500 um square. From the
die edge inward lie the seal ring offset (70 um), the bond pads (70 um), the
I/O cells (180 um) and the core ring with its clearance (about 30 um), so the
die is the core plus 2 x 350 um, about 2,200 um square.

The first synthesis came out larger than this estimate (see the unit table).
At RTL freeze the chip counts 852,962 um2 of cells and 597,071 um2 of macros,
the partition by the cells and SRAMs it holds. At 52% over the core less the
keep-out that needs 2,851,025 um2 of core, so a square core of about 1,688.5 um,
rounded up to the site width (0.48 um) and the row height (3.78 um). The
partition holds 360,086 um2 of cells and 302,935 um2 of macros. Its width is
one macro width plus two 80 um tap strips, and its height gives 52%.

The floorplan scripts of both levels hold the outline as constants, so a later
netlist change or the ECO leaves it where it is.

.. table:: Outline at RTL freeze

   ========= ============================= =========================== ======================
   level     die (um)                      core origin (um)            core (um)
   ========= ============================= =========================== ======================
   savaii_eq 2,390.00 x 2,390.00           350.88, 351.54              1,688.64 x 1,689.66
   eq_mf     960.00 x 1,368.36             7.68, 7.56                  944.64 x 1,353.24
   ========= ============================= =========================== ======================

The die is the larger core side plus 2 x 350 um for the pad ring stack,
rounded up to a whole micron, and the core is centred on it on the site and
row grid. The partition's die adds 16 sites and two rows of margin on each
side of its core.

A 250 um square at the northeast core corner holds no cells and no signal wires.

Macro placement
~~~~~~~~~~~~~~~

The 784 um macros take more than half the core's width, so they are placed in
face-to-face pairs around logic channels, pins toward the channel, and back to
back between pairs. A channel between two macro pin edges is at least 120 um.

::

    north   ring, control registers                        | keep-out 250 x 250
           ----------------------------------------------------------------
    west    |     eq_mf partition                          | FB0 | dfe  |FB1|FB2| out
    rx      |  DL3 (pins down) / lanes 5-9 / DL2 (pins up) | R90 |channel|   |   | east
    strip   |  TAP1 / tap capture, sums, regs / TAP0       |     |      |   |   | pads
            |  DL1 (pins down) / lanes 0-4 / DL0 (pins up) |     |      |   |   |
           ----------------------------------------------------------------
    south   chest logic over CAP and EST (pins up), gaps for the south pads

Inside the partition DL0 and DL1 face the channel of lanes 0 to 4, DL2 and DL3
the channel of lanes 5 to 9, and TAP0 and TAP1 the middle channel with the tap
capture registers, the final adders and the register slave. The partition's
sample pins face west, its output and register pins face east. The feedback
macros stand rotated in the east region: FB0 and FB1 face the ``eq_dfe``
channel between them, and FB2 stands back to back with FB1 and faces east
toward the output strip, since three macros cannot all face one channel. CAP
and EST stand at the south edge below ``eq_chest``, pins up. Macros are placed by a script that
finds them by name.

Power grid
~~~~~~~~~~

The chip grid runs from the pad ring to TopMetal2 and TopMetal1 straps and down
to the Metal1 rails, with Metal5 straps over every macro to reach its Metal4
supply pins. A rotated macro's Metal4 bars run parallel to Metal5, so straps
over it are TopMetal1 with stacked vias. Unrotated macros are preferred. The
partition's grid stops at TopMetal1, where its supply pins are, and the chip
joins them from TopMetal2. The static IR-drop limit of 3% a rail is shared as
2% for the chip level and 1% for the partition, because their drops add.
Signals use Metal1 to Metal5.

The partition's TopMetal1 straps are 2.2 um wide at a 50.4 um pitch, joined
to the Metal1 rails by stacked vias. At the first pitch of 75.6 um the drop
along the rails between straps gave 1.32% on VSS in sign-off, over the
partition's share.

Timing budgets
--------------

.. table:: Internal paths at the slow corner (7.2727 ns, 0.22 ns uncertainty, 5% derate)

   ===================================== ===================================================================
   path                                  budget
   ===================================== ===================================================================
   SRAM read into its capture register   The 5.15 ns access (5.22 ns in the datasheet) leaves 1.3 to 1.5 ns
                                         for wire and skew. Capture registers sit within about 50 um of the
                                         pins, and macro clocks run about 0.4 ns ahead of them.
   capture to lane registers             one cycle, up to about 1 mm of buffered wire
   lane products                         one cycle, then a cycle of wire across a macro pair
   adder-tree level pairs                one cycle each
   DFE close                             one cycle
   partition ports                       registered on both sides
   ===================================== ===================================================================

The SRAM clock pins are left out of the clock tree. Each SRAM is then fed by
a buffer at its clock pin from the nearest tree node whose arrival is 0.4 ns,
less the buffer's own delay, ahead of the registers' mean at the slow corner.
The lead pays for the read path and for the SRAM's hold time on its write data
(0.39 ns at the fast corner), from the address and write-data slack.

The clock offset that the SRAM read budget leaves also bounds the core
clock's spread over its registers: at each level and each corner, the
registers' insertion delays must lie within 0.4 ns of each other. The chip's
tree is balanced against the partition's insertion from its views, and the
spread across both levels is held to the same 0.4 ns. Every tree net obeys
the kit's fanout limit of 8.

The partition's clock pin is fed by a buffer from the chip tree node that
leads the chip's median register by the partition's register insertion and
0.15 ns more. The register insertion is the slow view's maximum clock tree
path, since the partition's latency padding lifts its registers to the
latest one's insertion; the view's minimum is that of the SRAM clock pins,
which lead by design. Where the partition's insertion is more than the
chip's tree takes from its first node to its median register, no node
leads by enough, and the pin is fed from the earliest node with a free
load; the partition's registers then arrive after the chip's median by the
difference, which the spread across both levels shows.

The tree builder's own tree spread the chip's registers by 1.5 ns at slow
(run 57), and 0.90 ns with the clock repeaters by load group (run 69). The
flow can pad it (CLOCK_BALANCE, CLOCK_BALANCE_ROUTED), which is off in the
default flow, since the padded tree of trial run 58 met the spread and
missed setup and runs 59 and 60 with it did not complete; the chip's spread
is therefore listed as missed. Padded, every branch gets an sg13g2_buf_2
chain up to the latest register of either level, at the tree stage and
twice on the routed database. The partition's
registers count at the pin's arrival plus their latest insertion
(CLOCK_PARTITION_INSERTION, 2.620 ns, check-targets' figure on the
partition's final database, since its slow view's maximum clock tree path
reads 2.189 ns), and each SRAM clock pin counts at the lead over the median
register that it has before the pass. Regional trunks feed late groups of
registers from earlier tree nodes. Useful skew stays within 0.38 ns of the
earliest register.

In shift mode the test clock muxes put the receive, ring and output
registers on CORE_CLK behind trees of their own, which the padding does not
reach. A stage on the routed database centres each mux's registers, each at
the edge that clocks it, on the mean of every CORE_CLK register: a chain
ahead of the test input of a mux whose registers lead, and for one whose
registers lag, a test input taken from an earlier net of the buffers that
feed it, through a buffer beside that net's driver where the driver lies
more than 200 um from the mux (CLOCK_TEST_ROUTED, CLOCK_TEST_REACH). The
receive unit needs the latter, since the input pad passes CORE_CLK's falling
edge about 1.2 ns later than its rising edge at slow and its falling-edge
registers carry that difference (trial run 58c, run 65).

One exception to the balanced tree is allowed at the chip: a register whose
input has less than 0.1 ns of setup slack after the routed setup repair,
while every path from its output keeps at least 1 ns of slack after the
change, gets its clock later by a chain of buffers between its leaf net and
its clock pin (useful skew). Registers that meet by less than the margin are
taken as well as failing ones, since the passes after it size cells but
cannot buffer on the routed nets, and a register left at +0.05 ns missed by
0.0135 ns after the antenna stage in run 55. The
chain is sized so that the input reaches 0.1 ns of slack, and the hold
repairs that follow take back whatever hold the later clock costs. The stage's
log (5_2_eco_skew.log) lists the registers and their chains. On run 35's
routed database these were u_dfe.u_ff.update_product_i[11] and [13] to [19],
whose 8 x 12-bit product has 3.0 ns or more to spare on its output, and
u_dfe.u_fb.capture_reach[0] (trial run 40, in the closure runs' record,
"Routed repair passes, trial runs 39 and 40"). The spread that the 0.4 ns
target measures counts these registers as they are.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside and driven or captured by a register
outside, so a port path is one register-to-register cycle split between the
levels. The partition takes 40% of the period on each side: input delay 4.36
ns (the chip's register and its wire take the rest of the 7.27 ns), output
delay 4.36 ns, hold input delay 0 ns. The scan ports are held to the same
numbers in the shift mode's 50 ns period.

Chip port budgets left open by the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RST_N and RING_RST_N are asynchronous. Their release is synchronized, and
  the path to the first synchronizer stage is bounded by set_max_delay of one
  CORE_CLK period.
- TEST_MODE and SCAN_EN are static in functional mode. In shift mode SCAN_EN
  arrives 10 ns after CORE_CLK and is held 0 ns, and scan data on RX_D[7:0]
  has the same budget. Scan outputs on EQ_SOFT[7:0] are due 10 ns before the
  next CORE_CLK edge, with a hold of 0 ns. In shift mode every other data port
  (RX_D[9:8], RING_FS, RING_DI, EQ_SOFT[9:8], OUT_VALID, SEG_SYNC,
  FIELD_SYNC, OUT_CLK, RING_DO) is held to the same budgets, since all of
  them are then clocked by CORE_CLK.
- The board drives every input with a 1.0 ns transition and loads every
  output, RING_DO, LOCK and ALARM included, with 10 pF. The partition's ports
  are driven by sg13g2_buf_4 and loaded with 10 fF.
- LOCK and ALARM are static. They are bounded by set_max_delay of two
  CORE_CLK periods and are not timed against a board clock.
- RX_CLK and RING_CLK have 0.22 ns setup and 0.05 ns hold uncertainty, as
  CORE_CLK.

Verification
------------

The bit-exact Python model in ``model/`` implements every equation above at the
symbol level. It generates 8-VSB segments and fields, a multipath channel with
noise and a moving pre-echo, quantizes to 10 bits and gives the expected soft
symbols and flags. The self-checking testbench compares every soft symbol and
flag with the model and checks every port protocol.

Two figures are printed. ``msym_per_s`` is the number of soft symbols delivered
per microsecond over whole RX_CLK periods of the workload run. The close of a
symbol waits for the next sample, so N whole RX_CLK periods deliver N - 1 soft
symbols.
``mse_step_db`` is the largest, over every tap swap after the first, of
10 log10(P_after / P_before), where P is the mean over an output segment of
(y - 32 d)^2 with d the eight-level decision of y, "after" is the output
segment that starts at the FIELD_SYNC flag and "before" the output segment
ahead of it. Output segments are delimited by SEG_SYNC. The first swap is left
out because the segment before it carries no filter. The limit is 1.0 dB. It
is promised for pre-echoes of 0.05 to 0.1 of the main path, real or
quadrature, starting 10 to 40 symbols early and moving one symbol a field, at
30 dB SNR and above, with fields 3 or 4 segments apart (see Limits of the
structure), and it is measured over at least 20 swaps a run.

The testbench takes ``mse_step_db`` from the preecho case: 22 fields spaced
3, 3 and 4 segments in turn, a pre-echo of 0.1 at -90 degrees that starts 16
symbols early and moves one symbol earlier at every field sync segment, and
30 dB SNR, which gives 20 swaps after the first in 62,400 samples.

``model/swap_steps.py`` (``make swap-steps``) measures the same figure on the
bit-exact model over a wider set, in about three minutes on four processes.
Every run has 24 fields 3 segments apart or 23 fields 4 segments apart, so 22
or 21 swaps after the first, and is drawn at 30, 33 and 36 dB SNR.

.. table:: Channels of model/swap_steps.py (pre-echo start in symbols early)

   ======== ============================================ ========================== ================
   channels moving pre-echo                              near echoes                segments a field
   ======== ============================================ ========================== ================
   18       0.05 and 0.1, at 0, 90 and -90 deg, from 10, none                       3, 4 and 3
            24 and 40
   3        0.08 at -90 deg from 24, 0.1 at 0 deg from   those of workload          3, 4 and 3
            10, 0.05 at 90 deg from 30
   3        0.05 at 90 deg from 40, 0.1 at -90 deg from  that of bubbles            3, 4 and 3
            24, 0.08 at 0 deg from 15
   2        none                                         none                       3 and 4
   ======== ============================================ ========================== ================

It prints each run's worst swap and the taps that the swaps changed, and
counts the swaps with and without a tap change apart, since the second kind
shows the field sync segment's own excess (see Limits of the structure). It
fails when any swap exceeds 1.0 dB or a run gives fewer than 20 swaps after
the first.

Tap-window change (ECO)
-----------------------

After first sign-off the matched filter gains two registers, MF_WIN_FIRST and
MF_WIN_LAST, that bound its active taps. A tap outside the window reads as
zero at the tap macros' output. The behaviour at the ports is given in the
interface document (Tap window). The change is made as an ECO on the routed
partition database and keeps the outline, pins, macros and power grid, so the
partition's LEF abstract is unchanged, while its netlist, Liberty, SPEF and
GDS views are written again. The frozen RTL stays as it is, and the ECO's RTL
is a patch on a copy.

Structure
~~~~~~~~~

The ECO's logic is the module ``eq_mf_window``, placed in ``eq_mf`` as
``u_window``. The frozen netlist keeps the RTL's names on its registers, and
the macro pins keep their instance names, but its combinational nets are
named by the synthesis run and change on every run. The ECO therefore meets
the frozen design only at register pins, the tap macros' outputs and the
partition's input ports, and ``u_window`` is built to need nothing else.
``eq_mf`` changes only at the D inputs of the request register, of the
register slave's ack and read-data registers, and of the tap capture
registers. Outside ``u_window`` the ECO adds one gate at each of these D pins
that keeps its frozen cone, and one inverter for each slot bit that is held
inverted. ``eco/insertion_points.txt`` names the frozen pin or port of every
``u_window`` port bit, and ``make eco-lint`` checks it against a synthesis of
the patched RTL.

.. table:: Connections of u_window to the frozen partition

   ================================== ============================================== ===========================================
   u_window port                      frozen pin or port                             connection
   ================================== ============================================== ===========================================
   reg_req, reg_addr[11:0]            partition input ports                          shared with the frozen loads
   request_write, request_address,    Q of the frozen registers of the same names    shared with the frozen loads
   request_data[6:0], port_pending,
   read_wait[1:0], reg_ack, ack_hold,
   frame_start, slot[2]
   slot[0], slot[1], slot[3]          Q of the slot register                         through a new inverter, because these bits
                                                                                     reset to 1 and are held inverted
   tap_dout[119:0]                    A_DOUT[59:0] of TAP0 and TAP1                  the pin's net, which then reaches u_window
                                                                                     alone
   request_next                       D of request                                   replaces the net from reg_req
   window_ack_now                     D of reg_ack                                   ORed with the frozen D (sg13g2_or2_1)
   window_ack_now, window_rdata[6:0]  D of reg_rdata[6:0]                            selects window_rdata over the frozen D
                                                                                     (sg13g2_mux2_1)
   window_ack_now                     D of reg_rdata[11:7]                           clears the frozen D (sg13g2_nor2b_1)
   tap_gated[119:0]                   D of tap_capture                               replaces the net from A_DOUT
   clk, rst_n                         clock tree, reset net of request               new leaf buffers, shared reset net
   ================================== ============================================== ===========================================

The logic inside ``u_window`` falls into three groups, which are placed in the
middle channel between TAP0 and TAP1, next to the register slave and the tap
capture registers.

- Window slave. ``window_request`` loads reg_req when reg_addr is 0xF01 or
  0xF02 (ring 0x1F01 and 0x1F02), in the cycle in which the frozen
  ``request`` register would load it. The frozen register takes
  ``request_next`` in place of reg_req, which is low for these two addresses
  and while a window write is pending. The frozen slave accepts every address
  outside the tap banks and answers it from ``control_read``, which is zero
  for 0xF01 and 0xF02, so without this a window access would be answered
  twice. The window slave accepts under the frozen slave's own busy terms
  (``port_pending``, ``read_wait``, ``reg_ack``, ``ack_hold``) and under
  ``window_pending``. A read is answered in the accepting cycle, with the
  bound that ``request_address`` selects as ``window_rdata``, so reg_ack
  follows two cycles after reg_req as for MF_STATUS. A write sets
  ``window_pending``. In the next write slot (partition slot 0, marked by
  ``frame_start``) the selected bound takes ``request_data[6:0]`` and the
  window slave acknowledges with zero data, so reg_ack follows in the next
  cycle. ``request_address`` and ``request_data`` are loaded from the port in
  every cycle, so this write relies on reg_addr and reg_wdata staying stable
  until reg_ack, as a tap write does.
- Window compare. In partition slot s (1 to 11) lane L reads tap
  11 L + 11 - s. The compare adds s to each bound once (8 bits) and checks
  each lane against its constant. Lane L is inside when
  window_first + s <= 11 L + 11 and window_last + s >= 11 L + 11. In slot 0
  ``frame_start`` forces every lane inside, so the shadow read of the register
  port passes whole. The compare for slot s is evaluated in slot s and
  registered as ``window_enable`` at the edge that ends slot s, which is the
  edge at which the macros take the row's address, alongside
  ``issue_tap_valid``. The enables are thus stable in slot s + 1, the cycle of
  the row's read data.
- Read-data gates. One two-input AND (sg13g2_and2_1) per used bit of A_DOUT
  (bits 59:0 of each tap macro) lies between the pin and its ``tap_capture``
  register, with A_DOUT on one input and the enable of the bit's lane on the
  other. The lanes and the register port's live-tap reads both take
  ``tap_capture``, so both see the zero.

The window slave's ack and read data are assigned at the end of the frozen
slave's always_ff, after every other load of reg_ack and reg_rdata. The last
assignment takes priority, so synthesis puts one gate at each D pin after the
frozen cone, and the netlist edit does the same. ``reg_rdata`` has registers
for bits 11:0 only, and bits 11:7 are cleared on a window ack. The pending
write holds the frozen slave off through its request register, because the
frozen accept term is a combinational net with no stable name.

.. table:: Registers added

   ================== ===== ===== =====================================================
   register           width reset function
   ================== ===== ===== =====================================================
   window_first       7     0     MF_WIN_FIRST
   window_last        7     109   MF_WIN_LAST
   window_request     1     0     request register of the window slave
   window_pending     1     0     window write accepted and waiting for the write slot
   window_enable      10    0     lane inside the window, one bit for each lane
   ================== ===== ===== =====================================================

Each lane's enable reaches 12 gates, over the kit's fanout limit of 8 that
sign-off checks. Each ``window_enable`` register therefore drives six gates
and one sg13g2_buf_2, which drives the other six. The two sums (8 bits each)
reach all ten lane compares, and the estimate allows one buffer for each of
their 16 bits.

Holding the write until slot 0 saves a copy of the window loaded at the frame
boundary, which would cost 14 registers and let a read of the registers differ
from the window in use. The pending flag keeps the frozen request register low
and adds no logic ahead of any SRAM pin. ``tap_write_now`` and the macros'
address, mask and enables keep their cones, so the SRAMs' hold repair on the
routed database is not disturbed.

``make eco-lint`` synthesizes the frozen and the patched partition to kit
cells at the slow corner, with ``u_window`` kept as a module. It maps
registers to the plain flop (sg13g2_dfrbpq_1) and adds no buffers. The rows
marked as estimates take their areas from the kit's Liberty. The routed
partition uses the scan flop sg13g2_sdfrbpq_1 (run 20), which is 14.5 um2
larger. The gates at the frozen D pins and the slot inverters are counted from
the connections above.

.. table:: Cells added

   ===================================================== ======== ===========
   group                                                 cells    area (um2)
   ===================================================== ======== ===========
   window registers (sg13g2_dfrbpq_1)                    26       1,274
   read-data gates (sg13g2_and2_1)                       120      1,089
   decode, accept, read multiplexer, bound adders,       191      1,836
   lane compares
   u_window, from make eco-lint                          337      4,199
   scan flops in place of the registers (estimate)                +377
   gates at frozen D pins, slot inverters                16       198
   fanout buffers, enables and sums (sg13g2_buf_2,       26       236
   estimate)
   total                                                 379      about 5,010
   ===================================================== ======== ===========

In the same run the whole partition grows from 20,531 to 20,819 cells and from
309,009 to 313,045 um2, which is 49 cells and 163 um2 less than ``u_window``
alone. The rest of the partition is synthesized again in that run and comes
out slightly smaller, while the ECO keeps the frozen cells, so the table counts
``u_window`` in full. The total is about 1.39% of the 360,086 um2 of cells
that the partition holds at RTL freeze (Die size).

Existing cells keep their places, and the new cells go into free sites. The
gates and enable buffers of lanes 0 to 4 are placed near TAP0's pin edge and
those of lanes 5 to 9 near TAP1's, and the window slave and compare next to
the register slave. The tap capture registers do not move, so their wire
from the pins only gains the gate in its path. Partition run 20 is routed at
57.9% utilization, but the free sites in the channel near the pins have not
been counted. A gate placed far from its pin lengthens the read path, which
the ECO's sign-off checks against the 0.5 ns budget below.

The 26 new registers take their clock from new leaf buffers, at most eight
loads each, hung on the tree nodes that feed the tap capture registers' leaf
buffers. The capture registers keep their own leaf buffers and clock nets, and
their insertion changes only by the input load of the new buffers on those
nodes. The new registers' insertion is to lie within the frozen registers'
range at slow (2.327 to 2.620 ns, partition run 55).

The frozen partition meets the clock-spread limit of Timing budgets since
its clock latency padding: ``make check-targets-eq_mf`` on partition run 55
read a register skew (the largest minus the smallest insertion over every
register) of 0.293 ns at slow and 0.259 ns at fast, against 0.4 ns (0.742
and 0.439 ns on partition run 20, before the padding). The ECO keeps the
frozen tree, and its rule is that it widens neither figure beyond the limit.
The same script's clock part on run 55's ECO database read 0.281 ns at slow
(registers 2.353 to 2.634 ns) and 0.264 ns at fast; its floorplan part
stopped there, since the ECO's results folder holds no floorplan database
to compare against.

The new registers are scan flops in the partition's rising-edge CORE_CLK
group, spliced into the chain segments that pass the channel, four to each of
two segments and three to each of the other six. No lock-up latch is needed.

Timing
~~~~~~

The partition's binding path is the SRAM read into its capture register. The
access time leaves 1.3 to 1.5 ns for wire and skew (Timing budgets), and
``make sram-read-slack-eq_mf`` on partition run 20 read +1.169 to +1.432 ns
over the six macros at slow. The run's figures for TAP0 and TAP1 alone are
not recorded, so the budget is set against the worst of the six.

.. table:: Paths added or lengthened by the ECO, slow corner

   ============================================ ==================== ==============================================
   path                                         budget               expected
   ============================================ ==================== ==============================================
   TAP0 and TAP1 A_DOUT, gate, tap_capture      0.5 ns of the        sg13g2_and2_1 0.14 to 0.17 ns
                                                +1.169 ns slack
   window_enable, gate, tap_capture             one cycle            a register, a buffer for half of its gates,
                                                                     and one gate
   slot and window registers to window_enable   one cycle            an inverter, an 8-bit add and a constant
                                                                     compare
   reg_req and reg_addr ports to request and    2.69 ns              a 12-bit compare and an AND
   window_request
   slave registers to request, window_pending   one cycle            the accept terms, a decode of
   and the window registers                                          request_address and a multiplexer
   window registers to reg_rdata                one cycle            the bound multiplexer and the sg13g2_mux2_1
                                                                     at the D pin
   frozen cones into reg_ack and reg_rdata      one cycle            one more gate at the D pin
   ============================================ ==================== ==============================================

The gate's delay is read from the kit's slow Liberty table at an input
transition of 0.07 to 0.10 ns and a load of 3 to 6 fF. The macro's own output
transition into 5 fF is 0.07 ns in its slow Liberty. On the A_DOUT net the
gate's input (2.38 fF) replaces the capture register's D pin
(sg13g2_sdfrbpq_1, 2.59 fF), so the load on the macro's output falls slightly.
The 0.5 ns budget covers the gate and the new wire between pin, gate and
register, and leaves at least +0.669 ns on the tap read paths. The rest is
kept because sign-off's extraction read long nets at 1.13 times the global
router's estimate at the median and 1.33 times on average (run record Closing
the partition, Wire estimates).

reg_req and reg_addr are no longer registered at the port, since the window
decode lies ahead of ``request`` and ``window_request``. Of the 7.27 ns
period, the 4.36 ns input delay of Partition port budgets and the 0.22 ns
uncertainty leave 2.69 ns for the decode, its wire and the register's setup.
The frozen slave's cones into reg_ack and reg_rdata each gain one gate at the
D pin, and their slack in the frozen database is not recorded, so sign-off
measures them. The other added paths have most of a cycle to spare.

Hold is not at risk on the read path, because the access at fast (about 1.85
ns in the macro's fast Liberty) is far above the 0.4 ns clock lead. The enable
path into ``tap_capture`` has a hold check of its own, since the enable
changes at the edge that captures the previous row, and the enable registers
and the capture registers hang on different leaf buffers. Any hold buffer that
it needs is placed between the enable register and its gates, so that no delay
is added between A_DOUT and ``tap_capture``. The ECO is signed off at the
partition's own limits, and its measured slack on these paths replaces the
estimates above.
