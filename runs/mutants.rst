Mutants
=======

``signoff run signoff/savaii_eq.toml --only mutants`` and the same for
``signoff/eq_mf.toml``, whose mutants are drawn from the partition's RTL and
judged by the chip bench around it.

Chip level
----------

The first run passed its bars with 27 of 30 and 16 of 20 caught. Each survivor
was then read against the RTL and the specification.

.. table:: Chip-level survivors

   ======= ========================================================= ==========================================================
   mutant  change                                                    outcome
   ======= ========================================================= ==========================================================
   28      CAP mask bit 0 stuck at 0                                 caught by run taps: estimate of a bench-made stream,
                                                                     all 110 shadow taps read back
   103     a correlator slot's clock gate always open                caught by run taps, as above
   100     nearest feedback tap updated only once in 11 symbols      caught by run rxstop: FB[1] raised with RX stopped, first
                                                                     soft symbol after the restart checked
   102     the ring can never write FF_I[0]                          caught by run rxstop: FF_I[0] written and read back
   8       arbiter request to eq_mf never reset                      not observable: the stale request becomes a read that
                                                                     completes within about 20 cycles of release, before any
                                                                     ring access can arrive (at least about 32 cycles); every
                                                                     output hashed over all runs was unchanged
   101     register reset synchronizer's first stage never reset     not observable: the register reset is released one cycle
                                                                     early, while every input to the registers is still held
   18      FIFO pop requested whatever the FIFO's state              not observable as a fault: eq_rx checks the FIFO again,
                                                                     and the only change is one frame of crossing latency,
                                                                     which the specification leaves free
   ======= ========================================================= ==========================================================

After the new checks: 28 of 30 and 19 of 20 caught, and the ten runs take about
11 s in all.

The same work found that the bench fails in RTL simulation from a random
start (Verilator's +verilator+rand+reset+2), while it passes from zero and
all-ones starts. Gate-level simulation from random starts (signoff gatesim)
will show the same until the cause is found; it is open.

On the RTL of commits d5b94fb to 05ad7d3, with the tests of commit 1b805ff,
the chip's draw left survivors 7 and 19 (the arbiter request to eq_mf never
reset, and the FIFO pop requested whatever the FIFO's state), which are
rows 8 and 18 above under new numbers, and every other mutant was caught
(``bash .ci/run`` on commit e9a919c).

Partition
---------

The first run of the partition's draw failed its bar with 23 of 30 caught
(survivors 2, 8, 9, 15, 18, 20 and 27). The taps run's read-back of all 110
shadow taps after the chip-level work caught 8 (a lane decode bit) and 20 (the
live bank not reset), and a small in-phase pre-echo 30 symbols early added to
the bubbles case put a non-zero tap into lane 5 and caught 18. The run then
passed with 26 of 30.

.. table:: Partition survivors

   ======= ========================================================= ==========================================================
   mutant  change                                                    outcome
   ======= ========================================================= ==========================================================
   2       the slot-1 row register clocked on the falling edge       not observable: the capture register it loads from holds
                                                                     its value across both edges
   9, 27   a lane's product register, a capture flag never reset     not observable: both are overwritten before use after a
                                                                     reset
   15      bit 13 of one lane-1 real product stuck at 0              open: it needs a product of 8,192 or more in lane 1 (a
                                                                     post-echo of 0.55 or more, 8 to 18 symbols late, at full
                                                                     scale), which no case has
   106     tap row valid flag set by every cycle (control draw)      open: it shows only when a macro powers up with non-zero
                                                                     rows, which RTL simulation does not do; gate-level
                                                                     simulation from random starts is the run that can see it
   ======= ========================================================= ==========================================================

Draws after the lane products were registered
---------------------------------------------

Both draws were taken again after the lane products were registered ahead of
the adder tree (commit 5cda415). The chip's draw caught 28 of 30 and 19 of 20,
and the partition's 26 of 30 and 18 of 20. Each survivor was read against the
register map and the row valid flags in the specification. Two of them can be
shown at the ports and now fail a run. The others change nothing that a port
shows, and the reasons are given below.

Partition mutant 105 sets the valid flag of the port's current row in every
cycle, so a ring read alone marks its row valid. Run reset_core now reads the
cursor tap (29) of both banks before the core soft reset and reads each twice
after it. The macros keep their contents through that reset, while every row
flag is cleared, so the specification wants zero. The second read matters
because the flag that the first read sets too early shows only on the next
read. The first draw listed the same change as mutant 106 and left it open,
but RTL simulation does show it after a core soft reset. In the mutant the
bank 0 cursor already read 0x0FFF before the reset, which is the macro's
start value in this simulation (all ones).

Partition mutant 15 forces bit 13 of the lane-1 product ``x_i * t_i`` to 0.
The earlier reading, that only a product of 8,192 or more sets that bit, was
wrong, because every negative product from -8,192 to -1 has it set too. Any
non-zero in-phase tap in lane 1 therefore shows the mutant, and no case had
one. The bubbles channel now has a real post-echo of 0.06, 12 symbols late,
which the estimator keeps as tap 17 (lane 1) with an in-phase value of 2 in
every field. The vectors were written again by model/generate.py, and only
the bubbles files changed. Decision-mode symbol error rate went from 0.0014 to
0.0311 and MER from 22.7 to 19.8 dB, since the filter turns the post-echo into
precursor ISI that the feedforward taps cannot cancel. The run is judged
bit-exact against the model, the model's independent cross-check agrees on all
11,647 outputs, and LOCK still rises.

The repeated runs, with the new bench built over the draw's mutated design::

   +test=reset_core +signoff_mutant=105
   519073.1 ns  ERROR  MF0[29] after the core soft reset (0x101d) read 0x0fff, expected 0x0000 under mask 0xffff
   538473.1 ns  ERROR  MF1[29] after the core soft reset (0x111d) read 0x07c0, expected 0x0000 under mask 0xffff
   BENCH FAIL  4 errors

   +test=bubbles +signoff_mutant=15
   390860.4 ns  ERROR  soft symbol 4192: got y 55 seg 1 field 1, model y 311 seg 1 field 1

.. table:: Survivors of this draw

   ======= ========= ================================================ ===========================================
   mutant  level     change                                           outcome
   ======= ========= ================================================ ===========================================
   105     partition valid flag of the port's row set in every cycle  caught by run reset_core
   15      partition bit 13 of one lane-1 real product stuck at 0     caught by run bubbles
   7       chip      arbiter request to eq_mf never reset             not observable
   17      chip      FIFO pop requested whatever the FIFO's state     not observable
   101     chip      register reset synchronizer's first stage never  not observable
                     reset
   2       partition slot-1 row register clocked by the inverted      not observable
                     clock
   9       partition a lane's product register never reset            not observable
   28      partition delay-row flag of the issue stage never reset    not observable
   110     partition lane select loaded in every cycle, not only at   not observable
                     the accept
   ======= ========= ================================================ ===========================================

.. table:: Caught, before and after

   ========= ==================== ==================== ====================
   level     draw                 before               after
   ========= ==================== ==================== ====================
   chip      all (bar 26)         28 of 30             28 of 30
   chip      control (bar 14)     19 of 20             19 of 20
   partition all (bar 26)         26 of 30             27 of 30
   partition control (bar 14)     18 of 20             19 of 20
   ========= ==================== ==================== ====================

The chip's draw came out the same, mutant for mutant. It took 446 s and the
partition's 194 s, with two cores. The ten bench runs pass with no mutant at
both levels, in about 24 s together.

Survivors that no port can show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chip mutant 7 leaves ``mreg_req`` of the arbiter set through a reset while the
rest of the arbiter clears. A request open at the reset then becomes a read of
MF0[0] for the estimator once the reset ends. Bank 0 is live after a reset, so
the read is served from its row in the next frame and completes within about
20 core cycles. The estimator, itself just reset, takes the acknowledge as
nothing because it has no write open. No ring access can reach the arbiter
that early. After a core soft reset the next command needs a whole ring frame
after the CTRL write, about 440 core cycles, and after RST_N the ring frame
logic also waits for the core side's reset report.

Chip mutant 17 pops on the FIFO's state in slot 6 rather than slot 5. eq_rx
checks the FIFO again in slot 6, so nothing is taken from an empty FIFO. The
only change is that a sample written between slots 5 and 6 is taken one frame
earlier, as with a crossing one core cycle shorter. Values, order and number
of soft symbols are unchanged, and the specification gives the output rate,
not the latency of the RX crossing to the cycle.

Chip mutant 101 releases ``regs_rst_n`` one cycle before ``core_rst_n`` and
``ring_core_rst_n``. In that cycle no access can start, because
``core_ready`` is still held low by ``ring_core_rst_n``, and every status and
event input of the registers comes from units still in reset. Every register
keeps its reset value through the cycle.

Partition mutant 2 feeds the inverted clock to the clock gate of
``previous_row``. The gate's latch then samples ``row_load`` in the high
phase, and the register loads on the falling edge of the same cycle instead of
the next rising edge. Its inputs change only on rising edges, so it takes the
same value half a cycle early, and it is first used in the write slot at least
eight cycles later.

Partition mutants 9 and 28 remove the reset of ``product_q`` in lane 2 and of
``issue_delay_valid``. Both registers keep their clock during the reset, and
their inputs come from registers that the reset holds at zero
(``real_iq``, ``real_qi`` and ``delay_valid``). The partition's own
synchronizer keeps its reset low for two clock edges after its port lets go,
so both registers hold zero at the release, exactly as with the reset.

Partition mutant 110 loads ``port_lanes`` in every cycle from the address
decode, not only at the accept of a tap access. The register is read only
between the accept and the acknowledge, by the tap write in slot 0 and by the
read data two cycles after the row read. In all those cycles
``request_address`` still holds the accepted address, because a master holds
``reg_addr`` until ``reg_ack`` (Savaii-EQ interface, Partition ports), and
the arbiter does. The proof cannot rule it out, because it takes the
partition's inputs as free, and a ``reg_addr`` that moved before the
acknowledge would show it.

The guard in reset_core that fails when both cursor taps read zero before
the reset was not seen to fire, because no case leaves both banks without
taps at that point. The arguments above rest on reading the RTL, and the proof
found none of these survivors equivalent within its time.

On the same commits the partition's draw left survivors 2, 9, 18 and 29
(``bash .ci/run`` on commit e9a919c and run 61's sign-off). 2, 9 and 29 are
the cases argued above. 18 holds bit 13 of lane 8's delay sample at 1, and
it survived because the known-sidelobe term took away lane 8's only tap in
every case (tap 92, the PN511 sidelobe at lag 65). A real pre-echo of 0.06,
64 symbols early, added to the bubbles case puts tap 93 at 2 in every
estimate, and the draw then caught 18 and left 2, 9 and 29, and 110 of the
control draw, argued above (``signoff run signoff/eq_mf.toml --only
design,bench,mutants``, 376 s).

Tap-window ECO
--------------

``signoff run signoff/eq_mf_eco.toml --only mutants``, run from the patched
copy of the tree (``make eco-src``), draws from the partition with the window
module. The draw of the ECO's sign-off passed its bars with 27 of 30 and 19 of
20 caught, and two of its survivors were in eq_mf_window. Both can be shown at
the ports, so run window_reset now fails on each. The bench changes are in the
ECO's bench patch, and the design is unchanged.

Mutant 0 forces the upper compare of lane 3 (``last_plus_slot`` against 44)
to true. Yosys unrolls the compare for each lane, so only taps 33 to 43 are
affected, and lane 3 then passes every tap from MF_WIN_FIRST up to 43 whatever
MF_WIN_LAST holds. The sum and the ring reads of live taps both take the gated
row, so the mutant shows as soon as a non-zero lane-3 tap lies above
MF_WIN_LAST. No case had one. The estimates of the window case are zero in
lane 3, and in the window_reset case tap 34 has a quadrature value of 2 in
both estimates, but MF_WIN_LAST never went below 100 there. In its first pause
the run now reads MF1[34] with the window at 29 to 100 (0x0002), writes
MF_WIN_LAST = 33 and reads the tap again, which must return zero (Savaii-EQ
interface, Ring reads of the taps). MF_WIN_LAST is set back to 100 before
RX_CLK restarts, so m[n] and the expected output are unchanged. When
model/generate.py wrote the vectors again, only ring.hex of window_reset
changed, and the model's cross-check agrees with all 16 reads in pauses.

Mutant 104 removes the reset of ``window_pending``. An accepted window write
waits in the partition for the next partition slot 0. If RST_N falls in that
wait, the flag outlives the reset, because ``frame_start`` is held low. The
write then lands in the first partition slot 0 after the release, with the
request registers as the arbiter leaves them after its reset (address 0 and
data 0). The mutant therefore clears MF_WIN_LAST and raises a reg_ack that no
request asked for. The specification drops such a write and returns both
registers to 0 and 109 (Savaii-EQ interface, Requests that meet the window).
The run already dropped RST_N about 5 ns after such an accept, but the first
ring frame after the release writes MF_WIN_LAST, and that write hid the stray
zero. The run now ends with six more RST_N trials, each half a core cycle
after one of core edges 8 to 13 past the RING_FS edge of a window write, and
reads both registers before anything writes them. In the design the accept
is on core edge 8, so the first trial lands in the wait whatever the frame
phase. A probe in a scratch copy showed all six inside it in this run.

Each change was first applied by hand to a scratch copy of the patched RTL,
and the new bench was built over it::

   +test=window_reset, lane-3 compare stuck at 1
   669773.1 ns  ERROR  window step 15, MF1[34] (0x1122) read 0x0002, expected 0x0000 under mask 0xffff
   BENCH FAIL  1 errors

   +test=window_reset, window_pending without reset
   1461573.1 ns  ERROR  MF_WIN_LAST after RST_N 8 core edges past the RING_FS edge of a window write (0x1f02) read 0x0000, expected 0x006d under mask 0xffff
   BENCH FAIL  6 errors

The unchanged design passed all twelve runs. Runs window and window_reset
also passed from all-ones and random starts (+verilator+rand+reset+1 and +2,
seed 1). The draw was then taken again with the same seed. It gave the same
mutants, only 0 and 104 changed verdict, and their runs printed the same lines.

.. table:: ECO survivors

   ======= ================================================ ==========================================
   mutant  change                                           outcome
   ======= ================================================ ==========================================
   0       upper window compare of lane 3 stuck at 1        caught by run window_reset: MF1[34] read
                                                            with MF_WIN_LAST at 33
   104     window_pending never reset (control draw)        caught by run window_reset: RST_N while a
                                                            window write is held
   3       clock gate of ``previous_row`` fed the inverted  not observable, as partition mutant 2 above
           clock
   11      a lane's product register never reset            not observable, as partition mutant 9 above
   ======= ================================================ ==========================================

.. table:: ECO draw, before and after

   ==================== ==================== ====================
   draw                 before               after
   ==================== ==================== ====================
   all (bar 26)         27 of 30             28 of 30
   control (bar 14)     19 of 20             20 of 20
   ==================== ==================== ====================

The draw took 263 s with two cores, and the twelve bench runs take about 17 s
together, with window_reset at 1.8 s. The model's check and cross-check pass.
Coverage and gate-level simulation were not run with the new bench, and
neither was the chip's ECO draw (signoff/savaii_eq_eco.toml).
