Closure runs
============

These runs take both levels from the first full pass (partition run 20,
chip run 23) toward sign-off, one violation class at a time. Every figure
below names its run. Runs 24 and 25 ran with ``make NUM_CORES=8``; run 25 ran
in a work folder of its own (``make WORK=build/flow25``), on run 24's
partition.

Partition run 24
----------------

Run 24 (commits 9c2f875 to ea67ced) rebuilt the partition from its
floorplan with these changes:

- The outline is fixed at the freeze figures (960.00 x 1,368.36 um die,
  944.64 x 1,353.24 um core), so the floorplan is that of run 20.
- Each lane's sample is zeroed with the lane enable, as its tap already was,
  which makes EQ_SOFT known in the four-state reset simulation (54 of 54
  symbols known and zero, against 54 unknown before).
- The routed repair extracts with the kit's rules, the technology LEF's cut
  resistances and sign-off's capacitance spread (1.12 at slow, 0.88 at fast).
- The routed database gets the slew and load repair with both corners loaded
  (flow/eco_design.tcl, 10% margin), then setup at slow and hold at fast.
- Overlaps left by the repair are legalized (flow/legalize.tcl), and antenna
  rounds follow the last wiring change (flow/antennas.tcl).

On its first pass the run stopped at filler placement::

    [WARNING DPL-0005] Overlap check failed (2).
     _51717_ (sg13g2_inv_1) overlaps _49860_ (sg13g2_nor2_2)
     clkbuf_3_5_0_row_clk (sg13g2_buf_16) overlaps _49843_ (sg13g2_nor2b_2)
    [ERROR DPL-0033] detailed placement checks failed.

Two cells that the setup repair had upsized between locked neighbours were
left overlapping, as five were in chip run 23. The chip's legalization step
now runs at both levels, and the finishing stage was run again.

With sign-off's extraction the repair saw what the flow had not seen before:
the routed database read -1.204 ns (32 endpoints) ahead of the slew repair and
-1.034 ns (33 endpoints, the lanes' sample registers) ahead of the setup
repair, which upsized 24 cells. Hold at fast needed 48 cells. Legalization
moved the two overlapping cells, and one antenna round inserted 5 diodes for
4 nets, after which none was over the ratio.

.. table:: Partition sign-off, run 20 against run 24

   ============================== ================================ ================================
   figure                         run 20                           run 24
   ============================== ================================ ================================
   setup, slow                    +0.165 ns                        +0.262 ns
   hold, fast                     +0.044 ns                        +0.048 ns
   antenna nets                   1                                0
   clock-pin slew, typical        160.5 ps at 6 pins               within 150 ps
   SRAM input slew, slow          0.614 ns at 8 TAP1 A_BM pins     0.5956 ns at u_dl3 A_DIN[31]
   register skew, slow and fast   0.742 ns, 0.439 ns               0.680 ns, 0.431 ns
   synthesized cells              28,091                           28,690
   ============================== ================================ ================================

Sign-off (``signoff run signoff/eq_mf.toml -j 4 --out build/signoff/eq_mf_full``,
17 minutes) ended SIGNOFF FAIL with 25 checks passed. The antenna and clock
checks failed only on run 20's pending rows, whose misses are gone. The
electrical check misses one SRAM data pin by 0.4 ps::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_dl3.u_mem/A_DIN[31] 0.5956 ns (at most 0.5952)
    fail synth_cells: 28690, recorded as 28091 (within 562)

The record check compares the synthesized cells with run 20's record. The
599 cells added came with the reset fix's 200 lane sample gates, the rest
from the synthesis around them (not broken down), so the figure is recorded
anew.

The skew is still over the specification's 0.4 ns: the tap capture
registers arrive at 1.33 ns and the lanes' at 2.01 ns at slow. Trial trees on
run 20's placement (``clock_tree_synthesis`` on 3_place.odb, placement
estimate) gave the same spread with ``-balance_levels`` as without it, and a
30 um cluster diameter moved the registers' 2nd to 98th percentile from 1.77
to 2.04 ns to 1.77 to 2.09 ns, so neither was taken.

Chip runs 24 and 25
-------------------

Run 24 (commits f5486d8 to cd04ad4) was the first chip run with the
partition's clock pin fed ahead of the chip's tree, the crossing buffers kept
off clock nets, the reset nets rebuilt as placed buffer trees, the delay cells
behind the RX_D pads and the TEST_MODE tree. The partition's pin arrived at
1.61 ns against the chip registers' median of 2.70 ns. Global routing left an
overflow of 192 and detailed routing ended with no violations.

The routed repair now timed on sign-off's extraction, and it read the routed
chip far worse than the estimates before routing had::

    before: setup wns -3.266 ns, 1067 endpoints failing
    after setup repair: -1.595 ns, 298 endpoints

The worst paths ran from the ring's access address into u_dfe.dreg_rdata and
into the feedback taps (g_tap[10].value). Recovery met its limit by 0.01 ns.
The detailed route after the setup repair did not converge (13 violations,
repeated), and the run was cut off there.

Run 25 (commit 2b84574) scaled the wire capacitance by 1.3 in every estimate
before routing, as the partition's flow does. The partition's pin arrived at
1.834 ns against a median of 2.961 ns, global routing left an overflow of 191
and ended its repair at -1.559 ns (u_rx.u_detect.field_flag and
u_dfe.u_ff.update_product), and detailed routing reached no violations. The
run was cut off in the repair stage, so neither run reached sign-off. Their
databases were lost with the machine, and the figures above are the flow's
own log lines.

.. table:: Chip runs 24 and 25 against run 23

   ===================================== ============ ============ ============
   figure                                run 23       run 24       run 25
   ===================================== ============ ============ ============
   global route overflow                 152          192          191
   partition clock pin, slow             (1)          1.61 ns      1.834 ns
   setup before the routed repair        n/a          -3.266 ns    n/a
   setup after the routed repair         -0.28 ns (2) -1.595 ns    n/a
   ===================================== ============ ============ ============

(1) Behind a crossing buffer, 1 ns after the chip's registers. (2) On the
flow's own SPEF, against -1.013 ns at sign-off. Runs 24 and 25 read sign-off's
extraction rules.

Partition run 25
----------------

Run 25 rebuilt the partition at commit 2b84574 with ``make NUM_CORES=8
views-eq_mf`` on a new machine (47 minutes to the routed views). Its routed
repair read the same figures as run 24 (-1.204 ns ahead of the slew repair,
-1.034 ns ahead of the setup repair), and its antenna stage inserted 14
diodes for 11 nets in one round, after which none was over the ratio.

Chip run 26
-----------

Run 26 rebuilt the chip at commit 2b84574 on partition run 25's views with
``make NUM_CORES=8 final-savaii_eq``. Global routing ended its repair at
-1.603 ns with 979 endpoints failing. Read again in a session of its own
(global-route parasitics, slow corner), the failing endpoints fell into a
few groups::

    wns -2.333 tns -83.534 n 351
    GROUP 126 u_dfe.u_ff.update_step_i[*] -> u_dfe.u_ff.g_tap[*].value_i[*]
    GROUP 103 u_dfe.u_ff.use_q[*] -> u_dfe.u_ff.g_tap[*].value_q[*]
    GROUP 35 u_dfe.u_fb.scaled[*] -> u_dfe.u_fb.g_unit[*].tap[*]
    GROUP 15 u_chest.u_correlate.store_q[*] -> u_chest.u_correlate.peak[*]
    GROUP 12 u_dfe.u_ff.first_slot -> u_dfe.u_ff.update_product_i[*]

Two causes stood out in the paths. The feedforward tap registers sit behind
their clock gates, which the tree builder hangs on the tree that it builds
for macros and gates, and they were clocked at 1.88 ns against 2.62 ns for
the DFE registers that launch into them. The update products are 8 x 12-bit
multiplies, which Yosys had mapped to rows of adders: the worst path ran
through 30 gates (8.5 ns). Detailed routing took 64 minutes to reach no
violations. On sign-off's extraction the routed chip then read -2.754 ns
with 586 endpoints failing ahead of the repair, now led by the ring's access
address into the tap registers::

    wns -2.754 tns -340.947 n 586
    GROUP 169 u_ring.u_access.access_addr[*] -> u_dfe.u_ff.g_tap[*].value_q[*]
    GROUP 151 u_dfe.u_ff.use_i[*] -> u_dfe.u_ff.g_tap[*].value_i[*]
    GROUP 25 u_ring.u_access.access_addr[*] -> u_dfe.u_ff.g_tap[*].value_i[*]

That path leaves u_ring with 0.58 ns on its first wire, crosses about a
millimetre to the DFE through five buffers and the write decode, and arrives
at 10.51 ns against 8.82 ns required (-1.696 ns).

Three fixes followed. Run 27 started with the first two and was stopped in
global placement once the third was ready, and run 28 carries all three:

- The chip synthesizes with Booth multipliers (``SYNTH_ARGS = -booth``). On
  the synthesized netlist without wires, slack rose from 1.664 to 2.041 ns
  into the update products, from 1.175 to 2.146 ns into the feedback taps
  and from 1.859 to 2.562 ns into the error register, with 294 fewer cells.
  sign-off's rtl check passed on that netlist (6 of 6, 313 s).
- A clock gate whose registers arrive 0.25 ns or more ahead of the median
  takes its clock from a later tree node near it. A trial tree on run 26's
  placement moved 29 gates (22 of the feedforward taps, 8 of the correlator)
  by 0.27 to 0.64 ns.
- The DFE registers the ring's request fields beside itself and decodes from
  that copy (an RTL change, with this path as its reason). The fields change
  only when an access starts, two cycles before dreg_req rises, so the copy
  adds no latency. The chip bench passed 15 of 15.

Chip run 28
-----------

Run 28 (commit eab4759, ``make NUM_CORES=8 WORK=build/run28``) carried all
three fixes on partition run 27's views. The trial tree had put 29 gates on
later nodes, and the run's own tree stage moved 32 and ended its repair at
-0.873 ns (TNS -17.4 ns) against run 26's -0.665 ns (TNS -48.9 ns). Global
routing then ended its repair at -4.253 ns on FB2's write data, and on
sign-off's extraction the routed chip read::

    before: setup wns -4.414 ns, tns -726.602 ns, 745 endpoints failing
    GROUP 176 u_dfe.slave_addr[*] -> u_dfe.u_ff.g_tap[*].value_q[*]
    GROUP 176 u_dfe.slave_addr[*] -> u_dfe.u_ff.g_tap[*].value_i[*]
    GROUP 49 u_dfe.u_fb.mem_row[*] -> u_dfe.u_fb.u_fb1.u_mem/A_BM[*]
    GROUP 47 u_dfe.u_fb.mem_row[*] -> u_dfe.u_fb.u_fb2.u_mem/A_BM[*]

The DFE's copy of the request fields still reached the tap registers through
weak fanout buffers (sg13g2_buf_1 at 0.72 ns a stage) and the write decode,
at -2.595 ns, and the feedback macros' mask and write-data pins, met in run
26, now missed. The three changes were made together, so their shares are
not known. The run was stopped in its setup repair, since its detailed route
alone takes over an hour at the chip, and the chip went back to run 26's
synthesis, tree and RTL (commit 7da40fc). Each change is to return in a run
of its own, starting with the gate clocks.

The routed repair's detailed routes are the chip's long pole: in run 26 the
route after the setup repair (858 cells added or resized) spent 12.5 minutes
on its first iteration and was still at 4 violations after its tenth, an
hour in. No chip run reached sign-off in this round, so the chip's rows in
signoff/pending keep run 23's figures.

Partition sign-off
------------------

Partition run 27 repeats run 25 with the slew pass after hold repair, which
put a buffer ahead of u_dl3 A_DIN[31], and with the partition's own fill.
``signoff run signoff/eq_mf.toml --release -D work=build/run28`` (the same
partition) passed every check::

    SIGNOFF PASS eq_mf: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

with setup +0.258 ns at slow and hold +0.048 ns at fast. ``make
check-targets-eq_mf`` still reads a register skew of 0.675 ns at slow and
0.429 ns at fast against the specification's 0.4 ns (tap_capture[23] at
1.331 ns to a lane register at 2.006 ns), which stays in signoff/pending.

Tap-window ECO
--------------

The ECO stage (``make eco-views-eq_mf``) was run on a byte copy of partition
run 25's final database, with ``WORK=build/eco_trial ECO_FROZEN=build/eco_frozen``.
The window module synthesized to 337 cells. In the first insertion the
compare and register slave were drawn into the band under TAP1, where up to
70% of each bin could be filled, and the routed database read::

    before: setup wns -5.196 ns, tns -64.185 ns, 51 endpoints failing

with up to 176 fF on two-load nets of the compare. The cluster now moves to
the side of the sums fence with more free space (above TAP0), and new cells
fill a bin to at most 60% of its row area. The same step then read +0.127 ns.
The first sign-off failed frozen (an except pattern that matched nothing),
the window enable's load (0.31 pF) and three ports whose input buffers hold
repair had turned into delay cells; the insertion now gives those ports a
buffer of its own and splits each enable over two buffers.

.. table:: Partition run 25 against the ECO on its database

   ====================== ============ ============
   figure                 run 25       ECO
   ====================== ============ ============
   setup, func, slow      +0.262 ns    +0.109 ns
   hold, fast             +0.048 ns    +0.047 ns
   placed cells           28,677       29,087
   cell area              439,504 um2  444,965 um2
   wire length            2,171,327 um 2,222,049 um
   DRC                    0            0
   register skew, slow    0.675 ns     0.672 ns
   cells added            n/a          410
   frozen nets rerouted   n/a          436 of 28,705
   ====================== ============ ============

Outline, pins, macros, grid and LEF are as frozen, and no frozen cell moved,
was resized or was removed. Sign-off of signoff/eq_mf_eco.toml passed 28
checks and failed only record, which has no row for the ECO yet; lock is not
applicable from the patched copy. Not run: the ECO on partition run 27's
database (the signed-off one), the chip-level ECO, which needs a routed chip,
and a scan shift through the ECO's longer chains. Two mutant survivors in
eq_mf_window (line 98 stuck at 1, window_pending never reset) are findings
for the bench.

Chip runs 30 and 31
-------------------

Both runs started from run 26's placement on partition run 27's views, with
``make NUM_CORES=4 WORK=build/runNN grt-savaii_eq``, and each was judged at
global routing. Run 30 took back the later tree nodes for early clock gates
alone. Its tree stage moved 29 gates (21 feedforward tap gates by 0.27 to
0.64 ns and 8 correlator gates by 0.30 to 0.43 ns). Run 31 added the Booth
mapping on top, from synthesis, and its tree stage moved 28 gates (26 of
the feedforward taps, two of the feedback filter). Read again with placement parasitics at the
slow corner, in a session of its own::

    run 26   wns -1.910 tns -217.0 count 511
    run 30   wns -2.767 tns -118.7 count 300
    run 31   wns -0.404 tns   -3.5 count 46

In run 30 the tap update groups shrank (access_addr into the tap registers
from 223 to 67 endpoints), and the worst path became the update product,
first_slot through 30 gates of ripple adder (-2.767 ns). Booth encoding
removes that depth, and run 31 is left with small groups (use_q into the tap
registers, 10 endpoints; first_slot into the products, 7; the ring row into
the feedback macros' mask pins, 10).

.. table:: Global-routing repair, chip, slow corner

   ======= ============ ============ =========== ==========================================
   run     setup WNS    setup TNS    endpoints   worst endpoint
   ======= ============ ============ =========== ==========================================
   26      -1.559 ns    -305.1 ns    752         u_rx.u_detect.field_flag
   30      -3.305 ns    -243.1 ns    564         u_dfe.u_fb.u_fb2.u_mem/A_DIN[58]
   31      -1.007 ns    -204.6 ns    605         u_chest.u_correlate.g_slot[6].u_lag.owed_i[1]
   ======= ============ ============ =========== ==========================================

The figures are the repair stage's own (ending TNS). Run 28's loss therefore
came from the DFE's copy of the request fields, which stays out. Main took
the gate move and the Booth mapping back in commit e8640b3, and run 31 went
on to detailed routing from its global route. The comments added with that
commit changed the synthesis and tree sections of the chip's configuration,
so the keys of run 31's synthesis, tree and global-route stages were
computed again and their stamps renewed by hand, without running the stages.

Partition clock crossings (run 32)
----------------------------------

Partition run 27's register clock arrivals spread from 1.398 ns to 2.107 ns
at slow on sign-off's parasitics. Tracing the latest registers back to the
clock port showed a strip buffer in their branch (``strip_buffer_4417444``
between levels 3 and 4, 0.25 ns for the buffer and 0.30 ns for its wire to
the next level). The strip script of the partition's global-routing stage
splits every net that crosses a macro pair, clock nets included, and in run
27 it put 40 buffers into the register and row clock trees after the tree
was built. The earliest registers (tap_capture) hang directly on level-6
nodes, while most lane registers are one leaf level deeper.

Trial run 32 (``make NUM_CORES=4 WORK=build/run32 grt-eq_mf`` on run 27's
tree) gave each far load of a crossing clock net a node of the same tree on
its own side of the pair, with an arrival within 0.1 ns before or 0.05 ns
after the crossing net's and a free load, and buffered only the loads left.
26 of the 40 crossings moved all their loads. The 14 left were mostly upper
levels, whose nodes all lie in the middle band. With placement parasitics::

    run 27   registers 2543 min 1.613 max 2.669 spread 1.055   wns -0.588 tns -5.4 count 28
    run 32   registers 2543 min 1.613 max 2.536 spread 0.923   wns -0.440 tns -1.9 count 11

The change was not taken into the partition, which is frozen at run 27 and
signed off, and the ECO stands on it. The skew stays in signoff/pending as
the third attempt that did not close it. What limits it is the tree's depth
(registers on level-6 nodes against those one leaf level below) and upper
tree nets that cross a pair with no node of matching arrival beyond it.

Tap-window ECO on partition run 27
----------------------------------

The ECO stage was run again on the signed-off partition, in a work folder
that holds a copy of partition run 27 (``make WORK=build/eco27
ECO_WORK=build/eco27/eco NUM_CORES=4 eco-views-eq_mf fill-eq_mf_eco``). The
window module synthesized to 350 cells, 26 of them scan flops, and the stage
logged::

    eco: before repair, setup wns -1.054 ns, 6 endpoints failing
    eco: after repair, setup wns -0.087 ns, 3 endpoints failing, 1 buffers added
    eco: 223 frozen nets rerouted, 382 cells added
    eco: outline, pins, macros and grid as in the frozen database

The routed repairs then added 16 cells for slew and load, and resized one
cell each for setup and hold. ``signoff run signoff/eq_mf_eco.toml -j 4
--record``, run inside the patched copy, passed::

    SIGNOFF PASS eq_mf_eco: 28 passed; not applicable: lock, rebuilt, levels, goals, faults, record

Its mutant draw had the bench of commit 2dbe08f and caught both window
mutants that had survived before (see Mutants). Its figures are the eq_mf_eco
rows of runs/signoff.csv.

.. table:: Partition run 27 against the ECO on its database

   ====================== ============ ============
   figure                 run 27       ECO
   ====================== ============ ============
   setup, func, slow      +0.258 ns    +0.185 ns
   hold, fast             +0.048 ns    +0.054 ns
   synthesized cells      28,690       28,828
   cell area              439,513 um2  445,029 um2
   wire length            2,171,320 um 2,221,970 um
   timed endpoints        16,344       16,500
   register skew, slow    0.675 ns     0.674 ns
   register skew, fast    0.429 ns     0.428 ns
   cells added            n/a          400
   cells resized          n/a          1
   cells moved            n/a          0
   nets rerouted          n/a          825
   ====================== ============ ============

Cells added, resized and moved and the rerouted nets are sign-off's frozen
check, which counts new nets as rerouted. The skew is ``make
check-targets-eq_mf`` on the ECO's database, which fails on the
specification's 0.4 ns as the frozen partition does, and the ECO does not
widen it.

Chip run 29
-----------

Run 29 took run 26's routed chip (commit 2b84574's flow up to detailed
routing) through the routed repair, finishing and fill of commit 03a155a on
partition run 27's views, with ``make NUM_CORES=8 WORK=build/run29
final-savaii_eq``. The repair stages read, on sign-off's extraction::

    before: setup wns -2.754 ns, tns -341.167 ns, 587 endpoints failing    (slew and load pass, 103 cells)
    before: setup wns -2.753 ns, tns -363.612 ns, 630 endpoints failing    (setup repair, 858 cells)
    before: hold wns -0.090 ns, tns -0.174 ns, 2 endpoints failing         (hold repair, 15 cells)
    before: setup wns -1.853 ns, tns -216.300 ns, 426 endpoints failing    (slew pass again, 14 cells)

The detailed route after the setup repair took 82 minutes, and the routed
repair took 2 h 16 min from the first extraction to the antenna stage, which
found no violation. The chip's fill then stopped, because the flow deletes
routing obstructions before it writes 6_final.def and the fill found the
process-monitor keep-out by them. The fill now reads a DEF written again from
6_final.odb (commit 34c4b95), and run 29's fill ran that way by hand, in
116 s. ``signoff run signoff/savaii_eq.toml -j 8 -D work=build/run29
--record`` then read::

    SIGNOFF FAIL savaii_eq (not signed off): 22 passed; failed: antenna, drc, slack, clocks, electrical, exceptions, levels; open: routing

The antenna, DRC and exception checks failed only on their pending rows, with
nothing left under them: no antenna net, no density marker after the fill,
and no blanket exception. Levels failed because the partition's last release
sign-off predated the revert of the DFE's request copy. The partition was
signed off again at commit f9f3ff9 (``signoff run signoff/eq_mf.toml
--release -D work=build/run29``, SIGNOFF PASS with 29 checks), and levels
then passed (``--only levels``). LVS and the rtl, equiv, bench, gatesim and
mutants checks passed at the chip.

.. table:: Chip sign-off, run 23 against run 29

   ============================== ================================ ================================
   item                           run 23                           run 29
   ============================== ================================ ================================
   setup, func, slow              -1.013 ns, 231 endpoints         -1.850 ns, 427 endpoints
   recovery, slow                 -0.106 ns, 8 endpoints           met
   hold, shift, slow              -2.948 ns, RX_D, 83 endpoints    -1.709 ns, RING_FS, 78 endpoints
   clock-pin slew, typical        389.6 ps, 2 pins                 1129.5 ps, 3 pins
   port skew, shift, slow         1.810 ns                         1.831 ns
   electrical slew, slow          46 pins, 4.875 ns worst          2 pins, 2.557 ns worst
   load, slow                     51 pins                          36 pins, FB2 A_DOUT 158 fF
   antenna nets                   40                               0
   DRC density markers            27                               0
   register skew, slow            1.348 ns                         1.434 ns
   skew across the levels, slow   2.697 ns                         1.434 ns
   ============================== ================================ ================================

The register skew and the flat timing are ``make check-targets`` and ``make
flat-timing`` on run 29's databases. The worst setup path is the update
product, which run 31's Booth mapping shortens. The clock-pin slew and the
late receive registers have one cause: the tree builder puts the branch
points that fall on the partition beside it, and clkbuf_7_65_0 drove
receive registers 1.26 mm away. The shift-mode hold misses come from RING_FS
and RING_DI, which reach the ring registers on CORE_CLK only in shift mode,
through the ring clock mux and 3.3 ns of tree, while the flow times them
against RING_CLK alone. ``make scan-shift-routed`` passed on run 29's
netlists (chains of 824 to 826 cycles, 256 bits compared on each, none
wrong).

Long leaf clock nets (runs 33 and 34)
-------------------------------------

In chip run 29, clkbuf_7_65_0_core_clk_regs stood at x = 1,524 um, beside the
partition, and drove three leaf buffers and a receive register at x = 384 to
403 um, with five antenna diodes on the wire. The tree builder had put the
branch point on the partition and legalized it to the far side. On run 31's
tree, 24 register-tree nets had their loads 600 um or more from their driver
(up to 1,250 um), all at level 7, with placement parasitics that do not show
the detour around the partition.

Run 33 (run 31's placement, ``make NUM_CORES=4 WORK=build/run33
grt-savaii_eq``) gave each tree net whose loads' centre lies 600 um or more
from its driver a buffer at that centre, and upsized the driver to
sg13g2_buf_16. Eight nets got one. Run 34 grouped the loads by the side of the
partition they lie on, with one buffer per far group, and so treated 29 nets,
one of them on the macro and gate tree.

.. table:: Global routing on run 31's placement, chip, slow corner

   ======= ============ ============ =========== ================================== ==============================
   run     setup WNS    setup TNS    endpoints   worst endpoint                     worst clock-pin slew (placement)
   ======= ============ ============ =========== ================================== ==============================
   31      -1.007 ns    -204.6 ns    605         g_slot[6].u_lag.owed_i[1]          0.839 ns, u_seq.seq_pop
   33      -0.765 ns    -179.0 ns    537         g_slot[2].u_lag.sum_q[11]          0.460 ns, u_rx.smp_i[9]
   34      -1.700 ns    -263.0 ns    908         u_fb0 A_DIN[59]                    not read
   ======= ============ ============ =========== ================================== ==============================

Run 34 was stopped in its global-route repair, which stood at -1.700 ns on
FB0's write data after 1,890 iterations, and its change was dropped. Run 33's
change is in the flow (commit c50f526). Its worst clock pin,
u_rx.smp_i[9], hangs on a repeater placed below the partition for loads on
both of its sides, and the routed slew of these nets is not known until a
run is routed. The slew figures are at slow with placement parasitics, so
they are not sign-off's typical-corner figure.

Release checkout, run 35
------------------------

Run 35 rebuilt both levels from empty build folders in one checkout of the
release commits (``make NUM_CORES=8 views-eq_mf``, then ``make
NUM_CORES=8 final-savaii_eq``, ``make NUM_CORES=4 eco-views-eq_mf
fill-eq_mf_eco`` and the sign-off goals of mk/signoff.mk, each its own make
goal in that checkout). The partition came out as run 27 did: its sign-off
(``make signoff-eq_mf``, commit a2d6a08) passed 29 checks with setup
+0.258016 ns and hold +0.047669 ns, the figures of run 27, and the ECO stage on it added 420 cells (382 of the window module,
20 antenna diodes, 17 buffers, one delay cell), resized one, moved none and
rerouted 429 of 28,706 frozen nets, as on run 27 before. The ECO's sign-off
(``make signoff-eq_mf_eco``) passed 29 checks with setup +0.184583 ns and hold
+0.053948 ns.

The chip's routed setup repair stopped twice with ODB-0359, "Attempt to
change the origin of LOCKED instance wire7368" and then the same for FIRM,
after 500 iterations at -0.443 ns: the script holds existing cells fixed
while repair_timing runs, and a resize shifts a cell's origin. The chip's
copy of the script (commit 644bcb0) leaves them PLACED during the repair and
locks the unchanged ones only for legalization; the partition keeps its
script, so its frozen keys stay. The stages before it were kept, and the
repair's remaining steps were run by hand with the commands of mk/route.mk
and eco.done written for the new key, since its earlier steps had the same
inputs.

Chip sign-off of run 35
-----------------------

Run 35's chip carries, over run 29, the Booth mapping and the later tree
nodes for early clock gates (commit e8640b3), the fill keep-out from the final
database (34c4b95), the repeaters on long leaf clock nets (c50f526), the delay
cells behind RING_FS and RING_DI (a2d6a08) and the chip's own routed repair
script (644bcb0). ``signoff run signoff/savaii_eq.toml -j 8 --record`` read
FAIL on rtl and on the two port-skew pending rows, which no longer failed; 25
checks passed, DRC (1,571 s), LVS, antennas, IR drop and levels among them.
The routed chip read -2.639 ns (70 endpoints) on sign-off's extraction ahead
of the repair, -1.792 ns after the slew and load pass, and the setup repair's
sizing ended at -0.443 ns on its own extraction.

.. table:: Chip sign-off, run 29 against run 35

   ============================== ================================ ================================
   item                           run 29                           run 35
   ============================== ================================ ================================
   setup, func, slow              -1.850 ns, 427 endpoints         -0.541 ns, 9 endpoints
   hold, shift, slow              -1.709 ns, RING_FS, 78 endpoints -0.404 ns, u_rx.u_fifo.wr_gray, 5
   clock-pin slew, typical        1129.5 ps, 3 pins                183 ps, 1 pin
   port skew, shift, slow         1.831 ns                         1.398 ns, met
   electrical slew, slow          2 pins, 2.557 ns worst           2 pins, 2.721 ns worst
   load, slow                     36 pins, FB2 A_DOUT 158 fF       23 pins, FB2 A_DOUT 128.8 fF
   antenna nets, DRC              0, 0                             0, 0
   register skew, slow            1.434 ns                         1.507 ns
   flat timing, func setup, slow  -1.495 ns                        -0.261 ns
   flat timing, shift hold, fast  -0.985 ns                        -0.318 ns
   ============================== ================================ ================================

The rtl check read 36 registers' next states as differing from the RTL:
u_dfe.u_ff.update_carry_i and _q and update_step_i and _q[16:0], behind the
Booth-mapped update products, which it lists as undecided. equiv passes
between the final and the synthesized netlist, ``make equiv-dfe-update``
proves all 36 next states equal to the RTL on the synthesized netlist (36
proved, 0 failed, 0 undecided) and gate-level simulation passes 20 of 20, so
the row is a 'tool:' row with that proof standing in. The worst setup path
runs inside the DFE's update product (last_sample to update_product_i[18]);
doc/savaii_eq_dfe_density.png marks its 38 cells on the channel's density
map, which stand in the dense region north of FB0. The remaining shift-mode
hold misses run from the receive FIFO's write pointer into its
synchronizer's first stage, both on CORE_CLK in that mode, a pair that the
flow sees only as a crossing with no hold check.

``make check-maps`` and ``make check-targets-savaii_eq`` first failed on run
35 because they took the ring delay cells, named after their pads, for pads
on the north side; both count I/O cells only since commit 2262e85, and then
passed their pad checks (334 checks in check-maps with the ECO's rows).
``make scan-shift-routed`` passed (chains of 824 to 826 cycles, 256 bits
compared on each, none wrong), as did ``make reset-sim``, both
``sram-read-slack`` goals (FB2's read +0.724 ns the least) and ``make
signal-layers``.

The chip-level ECO (``make eco-savaii_eq``) copied the frozen chip's final
database byte for byte, timed it with the ECO partition's views and merged,
sealed and filled its GDS again. Its sign-off (run from the patched tree with
``--record``) has the frozen chip's timing and electrical figures, and two
checks stop on it: frozen ('frozen.start is the final layout itself') and
lvs of the partition inside it ('nothing shows that this macro is clean'),
although the ECO partition's own sign-off passed on the same GDS. It ended
SIGNOFF FAIL with 21 checks passed. levels failed with 'no run of its own has
judged this GDS': the checks look for a sign-off named after the macro,
eq_mf, and the ECO partition's is eq_mf_eco. With no passing run found, DRC
checked the partition flat and reported 6,144 markers of '3.1
metal1_pin_Offgrid' in savaii_eq, the first at (1301.29, 1957.62) um, inside
the partition's outline; the partition's own DRC and the frozen chip's report
none, and the cause has not been read. Its power figure, 65.96 mW against the
frozen chip's 136.07 mW, leaves out the partition for the same reason.
``signoff run --release`` passed at both partition levels (29 checks each).
``make handoff`` wrote both frozen levels' views and stopped at eq_mf_eco
with 'report.json names 0 databases, not one': the ECO's sign-off runs from
the patched tree, and the work folder given to it by absolute path lies
outside that tree, so its report lists no database among its inputs.

Trials not taken (runs 36 and 37)
---------------------------------

Run 36 (run 35's floorplan, ``make NUM_CORES=4 grt-savaii_eq`` in a working
tree) put a sg13g2_buf_4 beside each SRAM output whose loads lie 150 um or
more from its pin, for the A_DOUT load misses of run 29 (FB2 A_DOUT[17]
158.2 fF against 64 fF). The 149 buffers stood 10.7 um from their pins on
average and 39 um at most, yet the global-route repair ended at -2.570 ns on
u_dfe.u_fb.row_data[172] (-126.4 ns TNS, 667 endpoints), against run 35's
-0.875 ns (-110.1 ns, 613), and the flow's hold repair at -4.948 ns on FB2's
A_ADDR[3] against -2.381 ns. The cause was not read further, and the change
was dropped.

Run 37 (the same floorplan) fed the test inputs of the receive and ring
clock muxes through a buffer from a tree node that leads the median register
by the tree below each mux, for the shift-mode port skew of u_rx.fall_q. The
tree below the receive mux was 0.633 ns (its median register on RX_CLK), and
the node chosen lay 1,117 um from the mux, so the wire took back what the
earlier node gave: in shift mode at slow with placement parasitics, the ten
fall_q clock pins read 3.557 to 3.615 ns against run 35's 3.529 to 3.586 ns
(median register 3.000 and 2.978 ns). Run 37 was stopped after its tree and
its change dropped.

Full sign-off from a clean checkout, run 38
-------------------------------------------

Run 38 is ``make signoff`` run once from a clean clone of commit 92c60e5,
whose build/ was a link to an empty folder. mk/signoff.mk runs its items in
four waves, the items of a wave side by side with fixed thread counts, and
scripts/signoff_all.sh writes each item's log and the summary:

.. table:: Run 38, items by wave (minutes of wall time)

   ==== ============================ ======== ========= =========================================================
   wave item                         threads  minutes   result
   ==== ============================ ======== ========= =========================================================
   1    views-eq_mf                  8        40        built
   1    reset-sim                    1        1         PASS
   2    final-savaii_eq              8        107       built
   2    signoff-eq_mf                3        23        SIGNOFF PASS, 29 checks
   2    signoff-eq_mf_eco            4        52        ECO built, SIGNOFF PASS, 29 checks
   2    check-targets-eq_mf          1        1         FAIL, register skew 0.675 ns (pending)
   3    signoff-savaii_eq            6        26        SIGNOFF OPEN, 26 checks passed
   3    signoff-savaii_eq_eco        6        31        chip ECO built, SIGNOFF FAIL, 24 checks passed
   3    flat-timing                  1        2         FAIL (pending)
   3    scan-shift-routed            2        1         PASS, 8 chains of 824 to 826 cycles
   3    check-targets-savaii_eq      1        1         FAIL, CORE_CLK skew 1.507 ns (pending)
   3    sram-read-slack-eq_mf        1        1         PASS, +1.232 ns the least
   3    sram-read-slack-savaii_eq    1        0         FAIL, no final.odb yet in the chip's sign-off folder
   3    equiv-dfe-update             1        1         PASS, 36 of 36 proved
   4    handoff                      2        2         PASS, 44 files of four levels
   4    check-maps, signal-layers    1        1 each    PASS
   ==== ============================ ======== ========= =========================================================

The run took 3 h 09 min, from 23:39 to 02:48. Both levels' final databases
and DEF came out byte for byte equal to run 35's, and every sign-off figure
of the chip equals run 35's. The chip's pending rows now name both runs.

sram-read-slack-savaii_eq read the chip's sign-off folder while that
sign-off, in the same wave, had emptied it and not yet written its layout
(ORD-0007, final.odb does not exist). Run again with ``make
sram-read-slack-savaii_eq`` in the same checkout after the sign-off had
ended, it passed (5 read paths, FB2 +0.724 ns the least); commit 7ee225b
moves it into the last wave. flat-timing failed as in run 35, on the DFE and
FIFO paths and on 49 drivers whose loads the flow's SPEF leaves out; with
commit 7ee225b it reads both levels' sign-off netlists and SPEF, and run on
run 38's sign-off outputs it read func setup -0.541 ns at slow (9
endpoints), shift hold -0.299 ns at fast (10) and func hold +0.052 ns, which
are sign-off's own figures, and no load left out.

The partition ECO's sign-off now runs in the patched tree with build/flow
and build/signoff linked to the main tree's (commit 92c60e5), so its report
names its databases and GDS. With that report, the chip ECO's levels, LVS
and DRC checks found the partition signed off and passed, and DRC treated it
as a black box as at the frozen chip (0 markers; the 6,144 metal1_pin
off-grid markers of run 35 lay in the kit's SRAM cells RM_IHPSG13_1P_BLDRV
inside the partition, 1,536 such shapes in the frozen and the ECO partition
GDS alike, counted with a KLayout script that is not part of the repository). The frozen check,
with the frozen chip's 6_1_fill.odb as start, passed with no cell added,
removed, resized or moved and no net rerouted. The chip ECO's sign-off then
failed on two rows of the repository only: the pending DRC row under which
nothing failed, and the record's power figure, 65.958 mW in runs/signoff.csv
(recorded in run 35 with the partition left out) against 136.52 mW measured.
The row is removed and the record was taken again: a second sign-off of run
38's chip ECO, from its patched tree with the pending rows of commit 8b43659
and ``--record``, ended SIGNOFF OPEN with 25 checks passed (open: rtl,
routing, slack, clocks and electrical, each under a pending row) and wrote
power_mw 136.523 for savaii_eq_eco into runs/signoff.csv, its only changed
row.

``signoff run --release`` passed on run 38 at eq_mf (29 checks) and, from the
patched tree, at eq_mf_eco (29 checks, lock N/A there). make handoff wrote
the 44 views of eq_mf, savaii_eq, eq_mf_eco and savaii_eq_eco with a
manifest naming commit 92c60e5, not dirty.

Routed repair passes, trial runs 39 and 40
------------------------------------------

Both trials ran on copies of run 35's routed chip in a working tree, with
``NUM_CORES=4``, stage by stage as ``make -f $FLOW_HOME/Makefile ... run
RUN_SCRIPT=...``, and were judged by ``signoff run signoff/savaii_eq.toml -D
stage=STAGE --only slack,clocks,electrical`` on the unfilled routed database.

Run 39 took run 35's final routed database (after its hold and slew passes)
and repaired shift-mode hold with ``repair_timing -hold`` under sign-off's
shift constraints, at slow (5 endpoints, -0.404 ns, 5 hold buffers) and at
fast (7 endpoints, -0.116 ns, 13 buffers), then ran the slew pass again.
Sign-off read shift hold met at all three corners, but functional setup at
-0.73173 ns on 48 endpoints, from u_dfe.u_fb.row_data[9] to row_sum[10],
through fanout8165 (sg13g2_buf_1, 8 loads, 251 fF, 1.43 ns), a buffer that
run 35 did not have and that now stood between fanout3504 and 8 of its
former 9 loads. The trial's passes inserted it; which of them was not read.
Since a pass in one mode may slow the other, shift-mode hold is now repaired
only by delay cells at the failing pins (flow/savaii_eq/hold_delay.tcl).

Run 40 took run 35's setup-repaired database (5_2_route_setup) through the
passes that commit 7be3da1 puts into the chip's flow. The flow's own figures,
each at the start and end of its pass, on its own extraction:

.. table:: Trial run 40, pass by pass

   ============================ ================================================= =============================================
   pass                         before                                            result
   ============================ ================================================= =============================================
   useful skew, slow            setup -0.548 ns, 10 endpoints                     12 buffers on 3 leaf nets (update_product_i
                                                                                  [11] and [13] to [19], capture_reach[0]);
                                                                                  setup -0.199 ns, 1 endpoint
   hold, fast, functional       hold -0.161 ns, 7 endpoints                       25 cells
   shift hold, slow             hold -0.353 ns, 5 endpoints (wr_gray into its     8 delay cells; +0.095 ns
                                synchronizer, overflow toggle)
   shift hold, fast             hold -0.082 ns, 8 endpoints                       20 delay cells; +0.052 ns
   slew (repair_design)         setup -0.229 ns, 2 endpoints                      18 cells
   load, slow                   40 pins over their load limit                     23 buffers; 17 pad pins left alone
   clock-pin slew, typical      0.184 ns at u_ring.u_access.response_data[2]      1 buffer
   last setup, sizes, buffers   setup -0.061 ns, 6 endpoints (FB2 A_BM)           5 cells resized
   load and slew, slow          19 slew violations, one a driver off the pads     1 buffer at _41494_/Y
   ============================ ================================================= =============================================

The first load pass also buffered the output pads' own pins, whose board load
sign-off takes from the pads' tables, and stopped in detailed routing with
DRT-0218 (a guide not connected to the design) on those nets; pads and nets
to ports are now left alone. Sign-off's reads on the trial:

.. table:: Sign-off on trial run 40 (slack, clocks, electrical only)

   ================================ =================== ====================== =====================
   item                             run 35              run 40 after last       run 40 after the
                                                        setup pass              last load pass
   ================================ =================== ====================== =====================
   setup, slow, functional          -0.541 ns, 9 ep.    +0.0586 ns             +0.0586 ns
   hold, worst of modes and corners -0.404 ns (shift)   +0.0438 ns             +0.0438 ns
   shift hold, slow / typ / fast    -0.404 / -0.330 /   met                    met
                                    -0.299 ns
   clock-pin slew, typical          183 ps              met                    met
   load, slow / typ / fast          23 / 9 / 5 pins     met                    met
   slew, slow                       2 pins (2.721 ns)   2 pins (2.759 ns,      met
                                                        _41494_/Y)
   ================================ =================== ====================== =====================

After the last setup pass and before its sizing, sign-off read -0.0607 ns on 6
of FB2's A_BM pins, from u_dfe.u_fb.mem_row[2] through sg13g2_nand2_2
_55030_ (188 fF of wire): run 35 met this path by +0.019 ns, and the trial's
rerouting took the rest. The remaining items that sign-off printed as failing
were the pending rows under which nothing failed any more.
Run 40 then went through the chip's final stage (legalization, antenna
repair, fill cells, GDS, seal ring and chip fill, ``make
build/flow/savaii_eq/final.done`` after the ECO stage's key was written
anew) and a full ``signoff run`` at ``-j 3``, beside run 38's last wave.
After the final stage setup read -0.056958 ns at slow on one endpoint, from
u_seq.seq_slot[3] to u_dfe.u_fb.mem_men: seq_slot[3] (sg13g2_sdfrbpq_2)
drives 490 fF at 1.24 ns, and the path had at least +0.059 ns before the
stage. Hold (+0.022 ns, the worst over both modes), shift-mode hold,
clock-pin slew, load and slew stayed met;
antenna, power, IR drop, gate-level simulation, equiv, crossings and the
other layout checks passed. That sign-off printed no verdict line, and no
cause was found; its power figure (66.02 mW) leaves out the partition. Its LVS, levels, DRC and rtl items
had run with no sign-off of the partition in the trial's build folder: LVS
stopped with 'nothing shows that this macro is clean', DRC checked the
partition flat and read only the 6,144 metal1_pin off-grid markers in the
SRAM cells (as for the chip ECO of run 35), and rtl read 1,116 registers as
differing, with 20 registers of the final netlist and 49 of the RTL
unpaired. With run 35's partition report copied into place (its GDS is the
one the trial read), ``--only lvs,levels`` passed (24 and 1 items) and
``--only rtl`` read the same 36 registers as runs 35 and 38 and nothing else
(261 s).

Run 41 repeated run 40's last setup pass at a margin of 0.2 ns, to leave
room for the final stage. With 26 endpoints under the margin, repair_timing
stopped with RSZ-0074 ('Failed to build tree from global routes') on
u_dfe.u_fb.capture_row[2] while buffering: a routed database keeps no global
routes for the nets that it buffers. The change was not taken.

Run 42 ran the last setup pass (0.05 ns margin, sizes and buffers) once more
on run 40's database after its antenna repair: the flow's extraction read the
same -0.057 ns on one endpoint, the pass resized 2 instances, and sign-off
``--only slack`` on the unfilled result read setup +0.058201 ns and hold
+0.02188 ns, the slack item failing only on the pending rows under which
nothing failed. The chip's final stage now runs that pass after the
antenna repair and then the antenna repair again; the antenna repair, fill
and the rest of sign-off after it were not run in the trial.
