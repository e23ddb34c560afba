Routing the chip
================

The chip was first routed on the floorplan of the placement runs, with the
partition's trial views. Global routing was allowed to finish with overflow
(``-allow_congestion``), detailed routing was capped at four iterations, and
repair at global routing and antenna repair were skipped, because each of them
reran the router in the overflow for more than ten minutes without ending. That
run left 1,739 overflowed global-routing edges, 291 detailed-routing
violations, a slow-corner setup slack of -7.69 ns and a fast-corner hold slack
of -0.059 ns in sign-off's timing. Its database was not kept.

Run 14: where the overflow is
-----------------------------

Run 14 repeated the global route with the same settings on the trial views
(``make NUM_CORES=4 build/flow/savaii_eq/grt.done``, 6 min 40 s)::

    Metal2          428082        142857           33.37%             1 /  2 / 82
    Metal3          630819        212057           33.62%             4 /  0 / 2381
    Metal4          601133        122979           20.46%             1 /  4 / 157
    Metal5          716858        115080           16.05%             5 /  1 / 1294
    Total          2376892        592973           24.95%            11 /  7 / 3914

The core as a whole uses a quarter of its tracks. Of the 3,914 overflowed
edges, 3,042 have no capacity at all: they lie in the pad ring (1,624) and over
the rotated feedback macros (1,225). The nets routed through the pad ring are
the feedback filter's row data and tap nets and the correlator's capture and
lag sums, on both the west and the east side. The placement showed why. The
feedback filter had 11,000 um2 of its registers in the south channel, the
correlator 7,000 um2 east of the partition, and the feedforward filter 18,000
um2 in the north strip, so their nets ran between the west and the east of the
core through the south channel, which is 120 um high, and it overflowed
(385 edges at 27 to 30 tracks of demand).

.. table:: Run 14, overflow by area

   ============================= ========= ==========================================
   area                          overflow  most frequent nets
   ============================= ========= ==========================================
   east pad ring                 846       ``u_dfe.u_fb.row_data``, ``u_chest.u_correlate.cap_q``
   west pad ring                 778       the same
   over FB1 and FB2              1,113     FB1 read data, feedback taps
   over FB0                      606       scaled feedback products, taps
   south channel and EST         385       correlator lag sums, ``row_data``
   over CAP                      155       EST write data, CAP read data
   ============================= ========= ==========================================

Fences
------

The equalizer's registers and their logic cones are fenced into the region
between the partition and FB2 above the south channel, and the channel
estimator's into the south band up to EST (flow/savaii_eq/fences.tcl). The
rest of the chip (receive unit, output unit, register ring, tap loader) is
free in the west strip, the north strip, the output strip and the south band
east of EST. The south channel grows from 120 to 160 um, which leaves 38 um
above the partition.

Three things failed on the way:

- With the fences over the whole east region and the whole south band, the
  placer kept every other cell out of both and stopped (GPL-0301, 105%
  utilization of what was left).
- The resizer inside timing-driven global placement stopped with RSZ-2008
  (wire step options empty) on a net into a fence, so the chip is placed for
  wire length (``GPL_TIMING_DRIVEN = 0``).
- The legalizer could not move 826 buffers and registers that the resizer had
  added or left inside a fence out of it (DPL-0036), so the fences are removed
  once global placement has finished (flow/savaii_eq/unfence.tcl).

Run 15: global route with fences
--------------------------------

With the fences and the wider south channel, on the same trial views, the
global route ended with 274 overflowed edges, 239 of them at zero capacity,
almost all over FB0 (x 1,400 to 1,500 um)::

    Metal2          427947        112497           26.29%             0 /  1 /  7
    Metal3          630581        132721           21.05%             2 /  0 / 174
    Metal4          600816        101980           16.97%             0 /  2 / 13
    Metal5          716334         50402            7.04%             2 /  1 / 80
    Total          2375678        397600           16.74%             4 /  4 / 274

The nets there run from the partition's east pins (``mf_q``, ``reg_rdata``,
y 1,176 to 1,443 um) to the equalizer east of FB0, which stands in front of
those pins from y 631 to 1,415 um. The rotated macro's Metal4 bars run
across it, and the TopMetal1 straps reach them through stacked vias, so
Metal5 has no capacity over it either. Total wire length fell from 5.19 m to
3.65 m. Without repair at global routing the worst setup path was -6.19 ns
(a 6.7 ns wire into ``u_dfe.u_fb.capture_code[14]``); repair at global
routing, with every failing endpoint, had reached -2.745 ns after 40 minutes
and was stopped. The chip's repair at global routing is therefore back on, for
the worst tenth of the failing endpoints (``TNS_END_PERCENT = 10``).

Constraints in the placement stages
-----------------------------------

Run 15 was placed by calling the flow directly, so the scan stitch hook that
make sets on the flow's command line did not run and its chains were not
stitched. Run 16 was started twice before it ran through. The first start
kept the fences through legalization, since the stitch hook replaces the
chip's own hook after global placement, so the fences are now removed in the
resizer's hook. The second showed that the chip read its constraints from
before the scan flops existed, so the bound on the scan data pins was missing
and repair after placement worked on paths from RX_D into SCD at -12 ns. The
chip now reads its constraints again after legalization
(flow/savaii_eq/place.tcl), and the flow's SDC leaves SCAN_EN free only
against CORE_CLK, since the other domains run on CORE_CLK in shift mode.
Placement then ended at -0.405 ns (23 endpoints).

Run 16: the routed chip
-----------------------

Run 16 is the chip's first full pass on the routed partition of run 13
(``make NUM_CORES=6 build/flow/savaii_eq/final.done``). Its global route ended
with 1,539 overflowed edges, 994 of them at zero capacity and nearly all over
FB0 (x 1,400 to 1,600 um, y 600 to 1,400 um), on the feedback filter's tap,
choice and row-data nets and on the partition's ``mf_`` and register nets.
With the scan chains stitched and the partition's routed views, the feedback
filter's cells were placed on both sides of FB0, which the fence allowed.
Repair at global routing took 47 minutes: setup went from -4.08 ns (1,221
failing endpoints) to -2.38 ns at EQ_SOFT[1] (538), and hold from -1.48 ns
(TNS -398 ns) to -1.29 ns at ``u_out.eq_soft[5]`` (TNS -21.8 ns) after seven
hold buffers (RSZ-0064). Antenna repair at global routing then inserted 417
diodes and was still rerouting in the overflow more than an hour later, when
the work was handed in, so the chip has no routed database yet.

Run 19: fence east of FB0
-------------------------

Run 19 moved the equalizer's fence to start at FB0's east edge, so that the
feedback filter could not stand on both sides of it (a copy of the fence
script, on run 16's netlist and views). The fence then held 93.8% of its
area in cells, and the global route ended with 2,288 overflowed edges, 1,399
over FB0 and 917 over FB1 and FB2. The run was stopped at global routing and
the change was not taken.

Run 20: partition pins above the columns
----------------------------------------

Run 20 placed the chip around partition run 20, whose east pins lie at chip
y 1,471 to 1,649 um, above FB0 (631 to 1,415 um), with a second box in the
equalizer's fence that left out the strip between the partition and FB0
(``make NUM_CORES=8 final-savaii_eq``). The global route ended with 1,989
overflowed edges, 1,301 at zero capacity, again over FB0 (x 1,400 to
1,500 um, y 700 to 1,400 um) and over FB1 and FB2 (x 1,800 to 1,900 um).
After global placement the strip beside FB0 held 1,251 cells, 84 of them the
equalizer's registers, so the placer had kept the fence's cells in the
bounding box of its two boxes, not in the boxes. The rest were the register
ring, the receive unit's detector and combinational cells.

Its timing after the clock tree, read one corner a session (``make
timing-savaii_eq REPORT_STAGE=4_cts``), differed from the flow's own with
both corners loaded:

.. table:: Run 20 after the clock tree

   ================================= ===================== =====================
   figure                            flow, both corners    one corner a session
   ================================= ===================== =====================
   setup, worst                      -2.44 ns at EQ_SOFT   -2.223 ns (core)
   EQ_SOFT[2] against OUT_CLK, setup (in the worst)        +2.212 ns
   hold, worst                       -2.898 ns at          +0.037 ns
                                     ``u_out.eq_soft``
   ================================= ===================== =====================

The forwarded clock's latency mixes the corners when both are loaded, so the
output paths and the hold from the core clock into the output registers read
worse in the flow than they are. The worst core path at the slow corner
carried a chain of 27 sg13g2_buf_1 rebuffer cells within 40 um, 3.3 ns of
delay, that placement repair had left (``u_dfe.u_ff.first_slot`` to
``update_product_i[5]``). Repair at global routing took 11 minutes and ended
at -2.504 ns setup at EQ_SOFT[2] (549 endpoints) and -1.330 ns hold at
``u_out.eq_soft[8]``, both on the forwarded clock. The run was stopped in
antenna repair once run 21 had shown less overflow.

Run 21: no cells beside FB0
---------------------------

Run 21 puts a placement blockage over the strip between the partition and
FB0, for FB0's height (flow/savaii_eq/macros.tcl), keeps the fence of one
box, removes rebuffer chains of three cells or more after the repairs of
placement and the clock tree (flow/savaii_eq/chains.tcl: 13 and 22 cells),
and leaves the setup of the outputs against OUT_CLK out of the flow's repair
once the tree is built (constraints/savaii_eq_flow.sdc). After the tree it
read -1.959 ns setup (460 endpoints, the register read path from
``u_ring.u_access.access_addr`` to ``u_dfe.dreg_rdata``, through
sg13g2_nor2_1 and nand2_1 at 0.9 ns slews) and +0.020 ns hold, one corner a
session. The global route ended with 251 overflowed edges, 175 at zero
capacity, against 1,989 in run 20::

    Metal2          429198        113943           26.55%             0 /  0 /  0
    Metal3          631902        167981           26.58%             1 /  0 / 27
    Metal4          602576        114709           19.04%             0 /  1 / 10
    Metal5          717902        111571           15.54%             3 /  0 / 214
    Total          2381578        508204           21.34%             4 /  1 / 251

What is left lies over FB0 (x 1,400 to 1,500 um, about 120 edges) and over
FB1 and FB2 (about 90), on FB2's write data and read data, whose pins face
east, away from the feedback filter's channel.

Repair at global routing (``TNS_END_PERCENT = 10``) took 405 s and ended at
-0.951 ns setup with global-route parasitics (570 endpoints) and -1.155 ns
hold at ``u_out.eq_soft[1]``, on the forwarded clock with both corners
loaded. Antenna repair then inserted 399 diodes for 470 violations, and its
own route of their nets stopped the stage with GRT-0232 (routing congestion
too high), since it does not take the overflow that the flow's global routes
allow. The stage was run again without antenna repair
(``SKIP_ANTENNA_REPAIR = 1``), so the chip's antennas are left to sign-off's
check.

Detailed routing of run 21 on that global route left 49,236 violations after
its first pass (15 minutes on 8 threads), 17,504 of them Metal2 shorts and
6,835 Metal2 spacing, and 34,708 and 34,227 after the next two iterations, at
15 minutes each, with the Metal2 shorts unchanged at 17,255. Metal2 carries
the cells' pin access, and flow/savaii_eq/route.tcl leaves the global router
70% of it (adjustment 0.30), against 35% in the platform's settings. Two
global routes of run 21's clock-tree database, without the repairs, tried
other capacities:

.. table:: Global-route overflow of run 21 by layer adjustment

   ================================ ========= ================ ==============================
   adjustments Metal2 to Metal5     overflow  at zero capacity worst areas (200 um squares)
   ================================ ========= ================ ==============================
   0.30 0.15 0.05 0.05 (route.tcl)  251       175              over FB0, over FB1 and FB2
   0.50 0.30 0.10 0.10              2,723     1,759            the same, and the south channel
   0.65 0.50 0.15 0.15 (platform)   12,087    7,913            the whole feedback region
   ================================ ========= ================ ==============================

The feedback region holds more wiring than its Metal2 can carry at the
capacity that detailed routing needs, so this pass keeps the global route of
0.30 and stops detailed routing after its first iteration
(``DETAILED_ROUTE_END_ITERATION = 1``); the chip's layout is therefore not
clean, and sign-off's drc and routing checks list what is left.

Run 21: the routed chip and its sign-off
----------------------------------------

Detailed routing with ``DETAILED_ROUTE_END_ITERATION = 1`` took 32 minutes
and left 34,708 violations; filling, the seal ring, the kit's metal fill and
scripts/chip_fill.py followed (``make NUM_CORES=8 final-savaii_eq``, from
the saved global route). Sign-off (``signoff run signoff/savaii_eq.toml -j 6
--record --out build/signoff/savaii_eq_full``, 24 minutes) passed 17 checks:
lock, design, size, placement, grid, structure, bench (15 of 15), parasitics,
corners, coverage, macros, constrained, sdc, gatesim (20 of 20), power,
mutants and goals. It failed::

    fail setup/func/slow_1p08V_125C: -7.3218 ns (at least 0), u_ring.u_access.access_addr[2]$_DFFE_PN0P_/Q to u_dfe.dreg_rdata[1]$_DFF_PN0_/D; 1457 of 8803 endpoints miss, by 2591 ns in all
    fail recovery/func/slow_1p08V_125C: -2.2747 ns (at least 0), u_clkrst.u_core_reset.stage2$_DFF_PN0_/Q to u_dfe.u_ff.shift_use[2]$_DFF_PN0_/RESET_B; 474 of 4061 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.12738 ns (at least 0), u_chest.held_sample[13]$_DFFE_PN0P_/Q to u_chest.u_cap.u_mem/A_DIN[13]; 13 of 4721 endpoints miss
    fail hold/shift/slow_1p08V_125C: -2.5368 ns (at least 0), RX_D[2] to u_rx.u_fifo.entries[43]$_DFFE_PN0P_/SCD; 24 of 12900 endpoints miss
    fail nets: 431 nets break an antenna rule
    fail drop/VDD: 2.4695 % (at most 2), 29.6 mV at u_mf (905.92, 1315.44)
    fail shorts: 1331 shorts (lvs)
    fail rule/M2.b: 5278 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'

and further DRC rules (6,353 markers in 20 rules, most of them Metal2 to
Metal5 spacing in the feedback region, NWell and pSD rules at the feedback
macros' bottom edge, and Metal2 to Metal5 fill density in four 800 um
windows), routing (12,593 shorts), electrical slews and loads, clock-pin slew
(275.9 ps at five receive registers), port skew in shift mode, equiv and rtl
(the partition's scan_in pins, and 36 tap-update registers of ``u_dfe.u_ff``
in rtl), exceptions (OUT_LAUNCH has no path inside its own clock), crossings
(chains from RX_CLK registers into the partition's scan_in, listed in the
configuration since and passed in ``--only crossings``) and levels (the
partition's own verdict). Every miss is a row in signoff/pending.

The project's own checks on the routed chip:

- ``make flat-timing`` (both levels' final netlists and parasitics): func
  setup -6.128 ns at slow (1,329 endpoints), func hold -0.167 ns at fast
  (34), shift setup +11.149 ns, shift hold -1.354 ns at fast (59).
- ``make check-targets-savaii_eq``: utilization 52.1% at the floorplan and
  59.0% routed, the keep-out empty and blocked, pads on every side in the
  table's order, macros and channels as planned, signal layers up to Metal5;
  it fails the CORE_CLK register skew (1.357 ns slow, 0.728 ns fast) and the
  skew across the levels (2.162 ns slow: chip registers 1.658 to 3.016 ns,
  partition registers 3.079 to 3.820 ns).
- ``make scan-shift-routed``: all eight chains shift through the routed
  netlists (824 to 826 cycles, 256 bits compared each, 0 wrong).

Run 22: room for the equalizer
------------------------------

Run 21's detailed-routing violations lay where its placement was densest.
Binned in 100 um squares, the legalized cells filled 90 to 105% of the area
north of the feedback columns (x 1,500 to 1,900 um, y 1,400 to 2,000 um), and
8,439 of the 18,469 markers in the router's report lay in those squares.
The global placer's log showed why the regions were that full::

    [INFO GPL-0014] Region name: equalizer.
    [INFO GPL-0017] Fixed instances area:       263354.717 um^2
    [INFO GPL-0019] Utilization:                    74.956 %
    [INFO GPL-0014] Region name: estimator.
    [INFO GPL-0017] Fixed instances area:       255835.843 um^2
    [INFO GPL-0019] Utilization:                    81.787 %

Every placement blockage (the keep-out and the strip beside FB0, 110,300
um2) is counted in full as fixed area in every region, so the estimator's
region, whose cells take 48% of its free area, was taken as 82% full. In run
22's logs the placer raises a region's target density to that figure when it
exceeds ``PLACE_DENSITY`` (GPL-0302). The placer had also left the tie cells
of the feedback macros' BIST, delay and mask inputs wherever their group
pulled them. In run 22's first placement FB2's 146 ties stood west of FB1, so
their nets crossed both columns (146 of the 200 wires with a pin on each side
of FB1 and FB2), and FB0's stood 300 um away across the DFE channel. Run 21's
clock tree was built from sg13g2_buf_16 (1,143 buffers, 51,846 um2), and in
run 22 the same choice (1,287 buffers, 58,378 um2) raised the densest squares
from 84% after placement to 102%.

Four placements of run 22 were tried up to global routing:

.. table:: Run 22 placements

   ===== =============================================================== ===========================================
   try   change                                                          result
   ===== =============================================================== ===========================================
   a     both regions run to the core's east edge                        3,912 overflowed edges over FB1 and FB2
                                                                         and in the east pad ring: the feedback taps
                                                                         stood on both sides of the pair
   b     a, with a blockage over the strip east of FB2                   GPL-0301: the estimator's region counted
                                                                         117% full with the new blockage
   c     equalizer's region to FB2 again, estimator's to the core's      58 edges at the capacities of d, 1,140 at
         edge, DFE channel 324 um (output strip 64 um, was 129)          50% of Metal2 (run 21: 2,723)
   d     c, with every tie cell of a macro placed at its pin             no overflow at 70% of Metal2, 58 at 60%,
         (flow/savaii_eq/ties.tcl, 690 cells)                            124 at 55%, 256 at 50%
   ===== =============================================================== ===========================================

Run 22 goes on from d with the tree built from sg13g2_buf_4 and
sg13g2_buf_8 (``CTS_BUF_LIST``), which took 1,336 sg13g2_buf_8 (31,512 um2),
and global routing at 60% of Metal2, 80% of Metal3 and 90% of Metal4 and
Metal5 (flow/savaii_eq/route.tcl). Antenna repair moves from global routing
to after detailed routing, and the routed chip gets the partition's repair
stage, setup at slow and hold at fast in sessions of one corner each
(mk/route.mk).

The global route of run 22 ended with 83 overflowed edges (Metal5 63,
Metal3 19, Metal4 1), against 251 in run 21 at more generous capacities::

    Metal2          383606        101354           26.42%             0 /  0 /  0
    Metal3          587733        166823           28.38%             1 /  0 / 19
    Metal4          559237         83774           14.98%             0 /  1 /  1
    Metal5          672998         99487           14.78%             3 /  0 / 63
    Total          2203574        451438           20.49%             4 /  1 / 83

Detailed routing then converged in six iterations (8 threads, 22 minutes for
the stage):

.. table:: Detailed-routing violations by iteration

   ========= ========= =======
   iteration run 21    run 22
   ========= ========= =======
   0         49,236    20,780
   1         34,708    9,261
   2         34,227    8,844
   3         (stopped) 306
   4                   12
   5                   0
   ========= ========= =======

Antenna repair after detailed routing found 317 violations and inserted 448
diodes, the router cleared the changes again to 0 violations, and 20 nets
were still over the ratio (``MAX_REPAIR_ANTENNAS_ITER_DRT = 1``). The
repair stage on the routed database read -1.950 ns setup at slow (466
endpoints) with extracted parasitics. Upsizing brought the total from -129.5
ns to -3.9 ns (176 endpoints) but left the worst path, into FB2's write data
(``u_dfe.u_fb.u_fb2.u_mem/A_DIN[48]``), unchanged. Hold at fast read -0.043
ns at one endpoint and took 8 hold buffers. Both repairs were routed again
to 0 violations, with 25 nets over the antenna ratio.

Run 22: the routed chip and its sign-off
----------------------------------------

Sign-off (``signoff run signoff/savaii_eq.toml -j 8 --record --out
build/signoff/savaii_eq_r22``, 24 minutes) passed 18 checks, among them
routing (no router markers left), crossings, grid, macros, gatesim (20 of
20), bench (15 of 15), coverage, mutants and power, and every functional
hold check::

    fail setup/func/slow_1p08V_125C: -2.7585 ns (at least 0), u_dfe.u_fb.ring_slot[1]$_DFF_PN0_/Q to u_dfe.u_fb.u_fb2.u_mem/A_DIN[48]; 283 of 8807 endpoints miss, by 52.23 ns in all
    fail recovery/func/slow_1p08V_125C: -0.071398 ns (at least 0), u_clkrst.u_core_reset.stage2$_DFF_PN0_/Q to u_dfe.u_fb.row_data[163]$_DFF_PN0_/RESET_B; 16 of 4061 endpoints miss
    fail hold/shift/slow_1p08V_125C: -2.4809 ns (at least 0), RX_D[2] to u_rx.rise_i[2]$_DFF_PN0_/D; 83 of 12897 endpoints miss
    fail macro/RM_IHPSG13_1P_64x64_c2_bm_bist: 78 faults at the macro's edge: a wire touches its inner Metal1 at (1921.69, 631.40), ...
    fail drop/VSS: 2.453 % (at most 2), 29.4 mV at clkbuf_7_97_0_core_clk_regs (904.757, 1999.92)

.. table:: Chip sign-off, run 21 against run 22

   ============================= ======================= ===========================
   figure                        run 21                  run 22
   ============================= ======================= ===========================
   setup, slow                   -7.322 ns (1,457)       -2.759 ns (283)
   recovery, slow                -2.275 ns (474)         -0.071 ns (16)
   functional hold, fast         -0.127 ns (13)          met
   shift hold, slow              -2.537 ns (24)          -2.481 ns (83)
   DRC markers                   6,353 in 20 rules       137 in 11 rules
   LVS                           1,331 shorts, 78 faults 78 faults at the macro edge
   antenna nets                  431                     25
   router shorts                 12,593                  0
   IR drop                       2.47%                   2.45% (VSS), 2.34% (VDD)
   clock-pin slew, typical       275.9 ps (5 pins)       260.7 ps (2 pins)
   slew misses, slow             381 pins                145 pins
   ============================= ======================= ===========================

The worst setup paths end at FB2's write data. Their drivers (o21ai_1, which
has no larger size in the kit) stand in the DFE channel and drive the wire
around the feedback columns to the pin edge that faces the output strip, 0.47
pF for ``u_dfe.u_fb.mem_din[176]`` from (1,701, 885) um to a wire buffer at
(1,991, 1,198) um, and the repair stage upsizes only. The DRC markers left
are the metal fill windows and global densities (M2.j, M2Fil.h to M5Fil.h,
GFil.g, 28 markers) and the wells and contacts along the feedback macros'
south edge (NW.d, NW.b1, pSD.c, Cnt.c and M1.c1, 110 markers), where, as
for the 78 LVS faults, the rows end right at the macros.

The project's own checks on run 22: ``make flat-timing`` gives func setup
-1.925 ns at slow (61 endpoints, the same write data), func hold +0.008 ns
at fast, shift setup +11.438 ns and shift hold -1.142 ns at fast, and fails
45 drivers into FB2's write-data wire buffers whose loads the flow's SPEF
leaves out; ``make check-targets-savaii_eq`` passes utilization (52.1% at
the floorplan, 58.0% routed), keep-out, pads, macros and layers and fails
the CORE_CLK skew (1.394 ns slow, 0.666 ns fast; across the levels 1.979
ns); ``make scan-shift-routed`` shifts all eight chains with 0 wrong bits;
``make sram-read-slack-savaii_eq`` gives +0.647 ns (FB2) to +1.683 ns.

Run 23: rows off the macros, wider straps, buffer repair
--------------------------------------------------------

Run 23 (``make NUM_CORES=8 final-savaii_eq``, commit 02d9975) takes the
causes of run 22's misses that the layout could reach:

- The standard-cell rows stopped right at the feedback macros' south edge,
  so the cells' rails and wells met the macros' own Metal1 and wells (the 78
  LVS faults and 110 well and contact markers, all at y 630.4 to 631.4 um).
  Rows now stop one row (3.78 um) short of every macro (``ROW_HALO_Y``).
- The static drop peaked at the partition (2.45% on VSS, 2.34% on VDD) on
  2.2 um TopMetal1 and TopMetal2 straps, which are now 4.4 um wide
  (flow/savaii_eq/pdn.tcl).
- FB2's write data was driven by o21ai_1 cells through up to 0.47 pF of wire,
  which the setup repair, upsizing only, could not mend. The routed chip now
  gets a slew, load and fanout repair with buffers first
  (flow/savaii_eq/eco_design.tcl, 10% margin, extracted parasitics at
  slow).

The global route ended with 152 overflowed edges (Metal5 129, Metal3 18,
Metal4 5), and detailed routing again reached 0 violations in six iterations
(21,721, 9,484, 9,023, 475, 28, 0). Antenna repair found 345 violations,
inserted 524 diodes, and left 19 nets. On the routed database the buffer
repair found 53 slew, 38 fanout and 138 load violations at -1.748 ns setup
(443 endpoints) and inserted 147 buffers in 215 nets. After its routing the
extraction read -2.324 ns (1,531 endpoints, -867 ns in all), and the setup
repair's 520 upsized cells brought that to -0.279 ns (91 endpoints under its
0.3 ns margin, -1.3 ns in all); hold at fast needed 2 cells. The setup
repair left five upsized cells overlapping locked neighbours (DPL-0005),
which stopped filler placement, so the chip's finishing stage now
legalizes them first (flow/savaii_eq/legalize.tcl: 3.8 um largest move, then
routed again to 0 violations).

Sign-off of run 23 (``signoff run signoff/savaii_eq.toml -j 8 --record
--out build/signoff/savaii_eq_r23``, 26 minutes) passed 18 checks, and lvs
and ir met every item (1.90% on VDD, 1.18% on VSS), failing only on run 22's
pending rows, which were then removed::

    fail setup/func/slow_1p08V_125C: -1.0134 ns (at least 0), u_dfe.z[5]$_DFFE_PN0P_/Q to u_dfe.error[0]$_DFFE_PN0P_/D; 231 of 8806 endpoints miss, by 31.11 ns in all
    fail recovery/func/slow_1p08V_125C: -0.10564 ns (at least 0), u_clkrst.u_core_reset.stage2$_DFF_PN0_/Q to u_dfe.u_fb.g_unit[1].tap[55]$_DFF_PN0_/RESET_B; 8 of 4061 endpoints miss
    fail nets: 40 nets break an antenna rule
    fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

.. table:: Chip sign-off, run 22 against run 23

   ============================= =========================== ===========================
   figure                        run 22                      run 23
   ============================= =========================== ===========================
   setup, slow                   -2.759 ns (283)             -1.013 ns (231)
   recovery, slow                -0.071 ns (16)              -0.106 ns (8)
   shift hold, slow              -2.481 ns (83)              -2.948 ns (83)
   DRC markers                   137 in 11 rules             27 in 6 rules (fill, density)
   LVS                           78 faults at the macro edge passes
   IR drop                       2.45% (VSS), 2.34% (VDD)    1.18% (VSS), 1.90% (VDD)
   antenna nets                  25                          40
   slew misses, slow             145 pins                    46 pins
   load misses, slow             112 pins                    51 pins
   clock-pin slew, typical       260.7 ps (2 pins)           389.6 ps (2 pins)
   skew across the levels, slow  1.979 ns                    2.697 ns
   SRAM reads, worst             +0.647 ns (FB2)             +0.321 ns (FB2)
   ============================= =========================== ===========================

The clock figures went the wrong way. Run 23's tree reaches the partition's
clock pin through one of the crossing buffers that flow/savaii_eq/route.tcl
puts beside the partition (``clkbuf_leaf_11_core_clk`` is driven by
``crossing_net_85741``), so the partition's registers arrive at 3.71 to 4.45
ns against 2.75 to 3.49 ns in run 22, and the flat timing shows hold misses
of up to 0.264 ns from the chip into the partition's input registers at the
fast corner (49 endpoints). The project's own checks: ``make flat-timing``
func setup -0.659 ns at slow (17 endpoints), shift setup +12.301 ns, shift
hold -1.289 ns at fast, and 34 drivers whose loads the flow's SPEF leaves
out; ``make check-targets-savaii_eq`` passes utilization (58.2% routed),
keep-out, pads, macros and layers and fails the CORE_CLK skew (1.348 ns
slow, 0.694 ns fast, 2.697 ns across the levels); ``make scan-shift-routed``
passes all eight chains; ``make sram-read-slack-savaii_eq`` gives +0.321 ns
(FB2) to +1.523 ns.
