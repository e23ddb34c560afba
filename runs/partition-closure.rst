Closing the partition
=====================

The first sign-off run of the routed partition (runs/route.rst) failed on a
setup miss of 2.07 ns across the TAP1/DL2 pair, hold into the SRAMs, the
unbuffered scan enable, the VSS drop and the tap words' unused bits. The runs
below took the partition through synthesis to its final database again, each
with ``make NUM_CORES=6`` on the flow targets and timed one corner a session
(setup at slow, hold at fast).

Changes before the second pass
------------------------------

- The lane products are registered again (``product_late``) before the adder
  tree, so that the crossing of a macro pair gets a cycle of its own. The
  result slot moves from 8 to 9 and ``mf_valid`` comes in chip slot 11.
- The flow reads its own SDC (constraints/eq_mf_flow.sdc). It leaves
  ``scan_en`` free with an input delay of 0, so that it gets a buffer tree and
  the shift paths get hold repair, and holds ``test_mode`` at 0, because with
  it free the reset bypass put the reset tree on a 2.9 ns budget.
- The SRAM clock pins are taken off the net before the tree is built and
  joined to the tree afterwards through a buffer at each pin, 0.30 to 0.48 ns
  ahead of the registers' mean at the slow corner (flow/eq_mf/cts_macros.tcl
  and cts.tcl). The tree builder had balanced them with chains of delay
  buffers that left them 0.5 ns late.
- Repair after the tree and after global routing sizes, swaps and clones, but
  does not buffer: at global routing it had strung 40 rebuffer cells on one
  adder path (2.6 ns).
- The TopMetal1 straps of the grid are at a 50.4 um pitch (75.6 um before).

Run 6 routed with these changes. Its global route met hold and was 0.63 ns
short in setup, and the flow's final report, with both corners in one session,
read -1.24 ns. Timed one corner a session with OpenROAD's extraction, the
final database read +0.867 ns setup and -0.133 ns hold. Sign-off read::

    fail setup/func/slow_1p08V_125C: -1.6618 ns (at least 0), product_late[273]$_DFF_PN0_/Q to quad_sum[74]$_DFF_PN0_/D; 74 of 3036 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.029844 ns (at least 0), previous_row[110]$_DFF_PN0_/Q to u_dl2.u_mem/A_DIN[30]; 3 of 3036 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_dl1.u_mem/A_DOUT[32] 114 fF (at most 64)

The adder path still crossed the pair four times through strip buffers, each
crossing a long net of 100 to 185 fF.

Wire estimates
--------------

Global routing's estimate and sign-off's extraction agree in total (306 and
307 pF over all nets at the typical corner) but not on long nets: over the
3,688 nets above 20 fF, the extraction reads 1.13 times the estimate at the
median and 1.33 times on average, and sign-off's slow corner adds 12% to it.
The flow therefore scales the estimate's capacitance by 1.3 from detailed
placement on (flow/wire_rc.tcl). With it alone (run 8) global routing read the
adder path at -2.09 ns, close to sign-off's figure, so the flow no longer hid
the miss but could not repair it.

Placement fences
----------------

The placer does not see that a wire across a macro pair detours through a
strip, and it spreads a cone over both sides.

.. table:: Fences, global route of the partition

   ===== ========================================================= ============== ========= ==================
   run   fences                                                    strip buffers  overflow  setup WNS (slow)
   ===== ========================================================= ============== ========= ==================
   8     none, wire capacitance x 1.3                              539            0         -2.089 ns
   7     each half's adder cone in its lane channel                1,123          3,690     GRT-0116
   9     adder tree and lane products in the middle channel        716            0         -1.342 ns
   10    and lanes 0 to 4 and 5 to 9 in their own channels         572            0         0.000 ns
   ===== ========================================================= ============== ========= ==================

In run 7 the adder cones pulled the lane registers away from the tap capture
in the middle channel, so more nets crossed. Run 9 moved the worst path to a
lane multiplier (``gen_lane[4]`` ``real_ii``) spread over a pair, and run 10
fenced the lanes as well (flow/eq_mf/fences.tcl). The capture registers were
also fenced into bands along their macros' pin edges in a trial of run 7, but
the placer counted the macro rows' fixed cells inside the bands, read a
negative utilization and stopped (GPL-0305), so those fences were dropped.

Repair on the routed database
-----------------------------

Run 6's global route met hold at +0.072 ns and its final database missed by
0.133 ns at 100 SRAM write-data pins, so hold is repaired once more on the
routed database at the fast corner with extracted parasitics (flow/eco_extract.tcl
and eco_repair.tcl, make stage eco). Extraction runs in a session of its own,
since it drops the router's patches from the session's wires, which the
detailed router then rejects (DRT-1010). A setup step at the slow corner runs
first and does nothing when setup is met. On this database the resizer can
only size: buffering stops with RSZ-0074, because a routed database keeps no
global routes to build its trees from, and sizing alone took run 6's adder
path from -1.242 ns to -1.209 ns.

Sign-off of run 10
------------------

``signoff run signoff/eq_mf.toml -j 6 --out build/signoff/eq_mf_full3`` on
run 10 passed slack (42 of 42 items, setup and hold in both modes at every
corner), clocks, sdc, constrained, exceptions, structure, crossings, routing,
antenna, grid, placement, macros, parasitics and coverage. It failed:

.. table:: Run 10, failing checks

   ============= ===================================================================== =================================
   check         figure                                                                cause and fix in run 11
   ============= ===================================================================== =================================
   equiv, rtl    u_tap1.u_mem/A_CLK differs from the synthesized netlist and the RTL   its clock buffer was fed from a
                                                                                       node of the gated row_clk tree;
                                                                                       nodes are now taken only where
                                                                                       buffers alone lead to the port
   power, ir     the workload fails on the final netlist (soft symbol 4191)            the same TAP1 clock
   electrical    slew 0.668 ns at u_dl0.u_mem/A_DIN[47] (limit 0.595), 5 pins;         SLEW_MARGIN 15; a buffer beside
                 scan_in[3], [5], [6] meet logic with no buffer                        every input port that still
                                                                                       meets logic at global routing
   lvs           a wire touches the SRAMs' inner Metal1 at x 480.08 on the pin edge    Via1 kept off a 0.6 um band on
                 of DL1, TAP1 and DL3                                                  each side of the pin edge
   ============= ===================================================================== =================================

The bench's RTL runs and equivalence at the synthesized netlist cannot see a
clock pin moved to a gated tree, so the equivalence check of the final
netlist was the first to show it.

Run 11
------

Run 11 took the fixes of the table above. Its global route read +0.001 ns
setup and +0.08 ns hold, the ECO stage found no setup to repair and six hold
cells, and the flow took 31 minutes from synthesis to the views. Sign-off
(``--out build/signoff/eq_mf_full4``) passed slack (42 of 42), equiv, rtl,
power, ir, grid, antenna, macros, crossings, structure and the rest that had
reported, and failed two checks:

- electrical: slew 0.614 ns at ``u_dl2.u_mem/A_DIN[27]`` at the slow corner
  (limit 0.595 ns).
- lvs: the Metal1 rail of the row that ends on the pin edge of DL1, TAP1 and
  DL3 (R0, pins down) overlaps the SRAMs' own Metal1 at x 480.08 um, y 385.67,
  839.27 and 1292.87 um. The rails follow the row boundary, and these macros'
  pin edges lie on one.

Drc, gatesim and mutants had not reported when the session ended.

Run 12: lifted macros
---------------------

Run 12 lifted the R0 macros by 0.63 um off the row boundary and raised
SLEW_MARGIN to 25%. Detailed routing did not converge: after 25 iterations it
still had 136 to 214 violations, all Metal2 shorts and spacing at the lifted
pin edges (y 385.42, 839.02 and 1292.62 um), where the rail's vias now stood
just below the pins. The run was stopped.

Run 13: rows cut beside the macros
----------------------------------

Run 13 placed the macros on the boundary again and cut the rows that touch a
macro's long edge (``ROW_HALO_Y = 0.1``), so that no rail runs along a pin
edge. Detailed routing converged to 0 violations. Global routing read
-0.68 ns after repair: the delay-row enable ``capture_delay_valid`` drives its
200 loads through a tree of sg13g2_buf_1 built at placement, with slews up to
1 ns at the slow corner, and the legalizer after repair moved cells by up to
173 um. The ECO stage's extraction read -0.337 ns setup and -0.011 ns hold,
and sized 8 and 11 cells. Sign-off (``--out build/signoff/eq_mf_r13``)::

    fail setup/func/slow_1p08V_125C: -0.5956 ns (at least 0), capture_delay_valid$_DFF_PN0_/Q to previous_row[59]$_DFF_PN0_/D; 12 of 3036 endpoints miss, by 3.402 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_dl1.u_mem/A_DIN[24] 0.8504 ns (at most 0.5952)
    fail nets: 8 nets break an antenna rule: net5965 on Metal3 at _48706_/A (ratio 244.26, at most 200.00), ...

It also failed clocks (a clock-pin slew of 254 ps at ``tap_capture[79]`` at
the typical corner, limit 150 ps) and drc, where the kit's deck reported 538
markers of NWell, nBuLay and Metal1 spacing, all at x 87.7 to 88.2 um and
872.4 to 872.6 um, the west and east sides of the SRAM column. The rows ran
up to the macros' sides, so the cells' NWell and the rails' Metal1 ended
beside the SRAM's own::

    fail rule/NW.d: 195 of 'Min. NWell space to external N+Activ not inside ThickGateOx = 0.31' at (87.76, 1323.61) in eq_mf, ...
    fail rule/NBL.d: 18 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (872.58, 1355.63) in eq_mf, ...
    fail rule/M1.b: 72 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (87.87, 26.22) in eq_mf, ...

Lvs, gatesim (20 of 20, from random and all-ones starts), equiv, rtl, power,
ir, grid, macros, routing, crossings, coverage and mutants passed. Every SRAM
read path had 1.43 to 1.57 ns of slack at the slow corner on sign-off's
layout and parasitics (scripts/sram_read_slack.tcl).

Run 17 sized every sg13g2_buf_1 and buf_2 with four loads or more up to
sg13g2_buf_4 before global routing (1,564 cells). Global routing then read
-1.73 ns on the same path: the tree was faster, but a NAND2 ahead of
``previous_row[59]`` drove 0.41 pF after the legalizer had moved cells, and
hold repair added 0.79 ns on the enable. The run was stopped and the change
dropped.

Run 18 stops the rows 3 um short of each macro's side (``ROW_HALO = 3.0``).
Its global route read -0.32 ns, detailed routing converged to 0 violations,
and the ECO stage's extraction read +0.254 ns setup. Sign-off
(``signoff run signoff/eq_mf.toml -j 6 -D work=build/m18 --record --out
build/signoff/eq_mf_r18``) passed 26 checks, drc, lvs, antenna, electrical,
gatesim and mutants among them, and failed two::

    fail setup/func/slow_1p08V_125C: -0.252 ns (at least 0), capture_delay_valid$_DFF_PN0_/Q to previous_row[51]$_DFF_PN0_/D; 2 of 3036 endpoints miss, by 0.2633 ns in all
    fail slew/func/typ_1p20V_25C: 160.82 ps (at most 150), previous_row[1]$_DFF_PN0_/CLK; 12 of 2543 pins over

.. table:: Sign-off slack of the routed partition

   ===== ========== ========== ==============================================
   run   setup      hold       change
   ===== ========== ========== ==============================================
   6     -1.662 ns  -0.030 ns  the changes before the second pass
   10    met        met        fences, wire scaling, routed ECO stage
   11    met        met        SRAM clocks from ungated nodes
   13    -0.596 ns  +0.052 ns  rows cut along the macros' long edges
   18    -0.252 ns  +0.027 ns  rows 3 um short of the macros' sides
   20    +0.165 ns  +0.044 ns  east pins above the chip's feedback columns
   ===== ========== ========== ==============================================

Run 20: east pins above the feedback columns
--------------------------------------------

At the chip, the feedback macros stand in 784.5 um columns in front of the
partition's east edge from its bottom up, and the partition's east pins of run
18 (y 545 to 813 um over its bottom) faced the first of them. Run 20 confines
the east pins to 840 to 1,180 um (``EAST_PINS_FROM`` and ``EAST_PINS_TO``,
flow/eq_mf/pins.tcl); the pin placer put them at 840.3 to 1,018.4 um. The
flow ran from synthesis to the routed views in 27 minutes on 8 threads
(``make NUM_CORES=8 views-eq_mf``). Sign-off (``signoff run
signoff/eq_mf.toml -j 6 --record --out build/signoff/eq_mf_r20``) passed 24
checks, drc, lvs, gatesim (20 of 20), mutants, coverage, grid and ir among
them, and read +0.165 ns setup and +0.044 ns hold, so the delay-row miss of
run 18 is gone. Three checks fail, each a row in signoff/pending::

    fail nets: 1 nets break an antenna rule: net6558 on Metal3 at _48234_/A (ratio 247.42, at most 200.00)
    fail slew/func/slow_1p08V_125C: 8 pins over; worst u_tap1.u_mem/A_BM[20] 0.6138 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 160.49 ps (at most 150), gen_lane[3].gen_used.u_lane.x_q[9]$_DFF_PN0_/CLK; 6 of 2543 pins over

The slow-corner and the clock-pin slews repeat in shift mode. With these
rows in place, a second full run (``make signoff-eq_mf``, ``--out
build/signoff/eq_mf_full``) ended SIGNOFF OPEN: 26 checks passed and
antenna, electrical and clocks were open. ``make
check-targets-eq_mf`` on run 20 read a register skew of 0.742 ns at the slow
corner and 0.439 ns at the fast one against the specification's 0.4 ns, with
register insertion of 1.325 to 2.066 ns and SRAM clock-pin insertion of 1.128
to 1.542 ns at the slow corner. The chip is built on run 20's views; the
partition is not run again, because every change to its views places the
chip again.
