# Savaii-EQ

Savaii-EQ is an 8-VSB channel equalizer chip in IHP SG13G2. It takes carrier-
and timing-recovered complex symbols from a demodulator, filters them with a
matched filter whose 110 taps come from its own PN511 channel estimate, and
equalizes the result with a decision-feedback equalizer of 11 feedforward and
110 feedback taps. The core runs at 137.5 MHz and processes one symbol every
12 cycles (11.46 MSym/s). The matched filter and its six SRAM macros form the
hardened partition `eq_mf`; the chip level `savaii_eq` holds the receive
unit, the channel estimator, the equalizer, the output unit, the register ring
and a 56-pad ring.

![Routed chip](doc/savaii_eq_routed.png)

The routed chip of run 23 (`make picture`): signal pads blue, supply pads
grey, bond pads gold, SRAM macros orange with a dark bar on their pin edge,
the `eq_mf` partition light blue, standard cells green, the process-monitor
keep-out and the placement blockage beside FB0 hatched red.

## Status

The design is **not signed off**. The RTL is frozen. Both levels are routed
to GDS and have had a full `signoff run` in both modes at every corner; each
miss is a row in signoff/pending.

- The partition `eq_mf` (run 20, flow of commit f4ebaa6 with the
  configuration of commit ca5f4a1) ends SIGNOFF OPEN: it meets setup and hold
  and passes 26 checks, drc, lvs, gatesim, mutants, coverage, grid and ir
  among them. Open: one net over the antenna ratio, slew at eight TAP1 mask
  pins, clock-pin slew at six lane registers, and a register skew of 0.742 ns
  against the specification's 0.4 ns.
- The chip `savaii_eq` (run 23, flow of commit 02d9975) is routed with no
  router violations, and every LVS and IR item is met (the recorded run
  failed lvs and ir only on pending rows of run 22, since removed). Sign-off
  passes 18 further checks (bench, gatesim, mutants, coverage, grid, macros,
  crossings, constraints, sdc, power among them) and fails setup by 1.01 ns
  at slow, recovery by 0.11 ns, shift-mode hold on RX_D, 27 DRC markers of
  metal fill and global density, 40 antenna nets, slews and loads, and
  clock-pin slew (open items below).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow 1.08 V 125 C, setup | 7.2727 ns, met | eq_mf +0.165 ns; chip -1.013 ns (231 of 8,806 endpoints), met at typical | eq_mf 20, chip 23 (signoff) |
| hold, fast 1.32 V -40 C | met | eq_mf +0.044 ns; chip met at every corner in the functional mode | eq_mf 20, chip 23 (signoff) |
| shift mode, 50 ns | setup and hold met | eq_mf met; chip hold -2.948 ns at slow from RX_D into the receive registers (83 endpoints) | eq_mf 20, chip 23 (signoff) |
| reset recovery | met | chip -0.106 ns at slow (8 endpoints) | chip 23 (signoff) |
| SRAM read paths | within the 1.3 to 1.5 ns left by the access time | partition +1.169 to +1.432 ns, chip +0.321 (FB2) to +1.523 ns at slow | `make sram-read-slack-eq_mf`, eq_mf 20; `make sram-read-slack-savaii_eq`, chip 23 |
| throughput at 11.4 MSym/s input | at least 11.4 MSym/s | 11.40 MSym/s | signoff bench, chip 23 |
| slicer error step at a tap swap, moving pre-echo | at most 1.0 dB | 0.799 dB | signoff bench, chip 23 |
| bench runs | all pass | 15 of 15 items (chip), 13 of 13 (eq_mf) | signoff bench, chip 23 and eq_mf 20 |
| coverage | 90% of lines and branches | passed at both levels | signoff coverage, runs 20 and 23; in CI at both levels |
| gate-level simulation from random and all-ones starts | passes | 20 of 20 items at each level | signoff gatesim, eq_mf 20 and chip 23 |
| four-state reset simulation | no control output unknown after reset | passes; EQ_SOFT is unknown in the 54 symbols checked, not judged | `make reset-sim` |
| mutants | 85% of 30, 70% of 20 | passed at both levels | signoff mutants, eq_mf 20 and chip 23 (runs/mutants.rst) |
| size | about 31,000 cells planned | 28,097 (eq_mf) and 36,542 (chip) synthesized, with ABC buffers | RTL freeze (below) |
| utilization | 52% start | eq_mf 52.5% at floorplan, 57.9% routed; chip 52.1% at floorplan, 58.2% routed | `make check-targets`, eq_mf 20 and chip 23 |
| die and core | core from 52%, die from the ring stack | die 2,390 um square, core 1,688.64 x 1,689.66 um | chip 23 floorplan |
| keep-out, pads, layers | keep-out empty, pad sides and order, signal layers up to Metal5 | all pass | `make check-targets-savaii_eq`, chip 23 |
| clock skew at registers | 0.4 ns at each level and corner | eq_mf 0.742 ns slow, 0.439 ns fast; chip 1.348 ns slow, 0.694 ns fast; across the levels 2.697 ns slow (miss) | `make check-targets`, eq_mf 20 and chip 23 |
| clock-pin slew at typical | at most 150 ps | eq_mf 160.5 ps at 6 pins; chip 389.6 ps at 2 pins (miss) | signoff clocks, eq_mf 20 and chip 23 |
| static IR drop | 2% chip, 1% partition | eq_mf passes its 1%; chip 1.90% on VDD and 1.18% on VSS, at the partition | signoff ir, eq_mf 20 and chip 23 |
| DRC, LVS, antennas, routing | clean | eq_mf DRC, LVS and routing clean, 1 antenna net; chip LVS and routing clean, 27 DRC markers of metal fill and global density in 6 rules, 40 antenna nets | signoff, eq_mf 20 and chip 23 |
| equivalence, crossings, structure, constraints | pass | eq_mf passes all; chip crossings, structure and constraints pass, equiv and rtl miss on the partition's scan_in pins and rtl on 36 tap-update registers, which `make equiv-dfe-update` proves equal (tool rows) | signoff, eq_mf 20 and chip 23 |
| flat timing across the levels | met | func: setup -0.659 ns at slow (17 endpoints), hold -0.264 ns at fast (49, into the partition's input registers); shift: setup +12.301 ns, hold -1.289 ns at fast; 34 drivers with loads missing from the flow's SPEF | `make flat-timing`, eq_mf 20 and chip 23 |
| scan shift through every chain, routed | passes | all eight chains, 824 to 826 shift cycles, 0 wrong bits | `make scan-shift-routed`, eq_mf 20 and chip 23 |

Figures are from partition run 20 and chip run 23 (runs/runs.rst), sign-off
with `signoff run ... --record`. Both ran with `make NUM_CORES=8`.

Open items, each also in signoff/pending or runs/ where it applies:

- Chip setup (-1.01 ns at slow, 231 endpoints) on the DFE's error and tap
  paths, where the repair stage on the routed chip ended at -0.28 ns on its
  own parasitics. Reset recovery into the DFE misses by 0.11 ns.
- Clock trees: the chip's CORE_CLK registers arrive 1.76 to 3.10 ns and the
  partition's 3.71 to 4.45 ns at slow, since run 23's tree reaches the
  partition's clock pin through a crossing buffer around the partition; the
  chip's tree is not balanced against the partition's insertion, skew is over
  the 0.4 ns target at both levels, and in the flat timing the chip's
  registers miss hold into the partition's inputs by 0.26 ns.
- Metal fill: Metal2 to Metal5 coverage in nine 800 um windows and the
  global Metal2 and GatPoly densities are below the kit's minimums (27 DRC
  markers).
- Antenna repair after detailed routing ran one iteration before the repair
  stage, and 40 nets are over the ratio.
- Shift-mode hold from RX_D into the receive registers (-2.95 ns), the
  loads at the correlator's registers and at FB2's read data, and clock-pin
  slew at two receive registers are open.
- The flow's SPEF leaves out the loads of 34 drivers into wire buffers, so
  `make flat-timing` fails its annotation check; sign-off's own extraction
  passes.
- sign-off's equiv and rtl report the partition's scan_in pins, and rtl 36
  tap-update registers; these are tool rows in signoff/pending, with
  `make equiv-dfe-update` and `make scan-shift-routed` standing in.
- The four-state reset simulation shows EQ_SOFT unknown while OUT_VALID is
  high in every symbol that it checks, which it does not judge.
- Surviving mutants that no port can observe are listed in runs/mutants.rst.
- The feedback taps keep their values across a tap swap; the tap-swap figure
  meets its limit, and the residual effect is described in the specification.


## RTL freeze

The RTL is frozen at commit 5cda415. Later RTL changes need a reason from a
report, a review finding or a failing test. At freeze the levels synthesize
as follows (Yosys and ABC, slow corner Liberty, `make synth`).

| level | cells | standard-cell area | macro area |
|---|---|---|---|
| eq_mf | 28,097, including 6 SRAMs and 5,051 ABC buffers | 372,206 um2 | 302,935 um2 (six 64x64) |
| savaii_eq | 36,542, including 5 SRAMs and 56 pads, partition as a black box | 487,235 um2 | 294,136 um2 (three 64x64, one 256x64, one 256x32) |

The chip's floorplan counts the partition by what it holds (its cells after
the floorplan's buffer removal, 365,727 um2, and its SRAMs), so 852,962 um2 of
cells and 597,071 um2 of macros. At 52% utilization over the core less the
250 um keep-out, that gives a core of 1,688.64 x 1,689.66 um. The pad ring
stack adds 350 um a side (seal ring offset 70 um, bond pad 70 um, I/O cell
180 um, core ring clearance 30 um), so the die is 2,390 um square. The
partition's core is 960.00 x 1,368.36 um.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface (ports, ring, registers, access outcomes), design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench, four-state reset bench |
| model/ | bit-exact Python model, independent cross-check, rule checks, vector generator |
| tests/cases/ | vectors written by model/generate.py |
| constraints/ | SDC per level and mode, and the flow's SDC per level |
| flow/ | Tcl flow on OpenROAD-flow-scripts, per level |
| mk/ | make rules for routing, checks, scan and simulations |
| scripts/ | own checks (floorplan and targets, flat timing, scan shift, reset simulation), fill, layout picture |
| signoff/ | sign-off configuration per level, locked limits, open items (pending) |
| runs/ | table of runs and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS from it counts as signed off. It also needs OpenROAD and its
`sta`, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), the
IHP SG13G2 PDK in `$PDK_ROOT`, GNU make and Python 3 with NumPy.

## Test command

    bash .ci/run

which runs `make ci`: the model's rule checks and cross-check, `signoff run`
with `--only lock,design,bench,coverage,mutants` at both levels, the
partition's flow through global placement with its constraint, macro, supply
and floorplan checks, `signoff run --early` on the partition's placed database
and on the chip's synthesized netlist, and the four-state reset simulation.

## Building

| target | what it builds |
|---|---|
| `make views-eq_mf` | the partition to its final database, GDS and routed views |
| `make final-savaii_eq` | the chip on the partition's views, with seal ring and fill |
| `make signoff-eq_mf`, `make signoff-savaii_eq` | the full `signoff run` of a level |
| `make flat-timing` | sta on both final netlists and parasitics, slow and fast, both modes |
| `make check-targets` | utilization, keep-out, clock skew and insertion, pad sides and order, layers |
| `make scan-shift-routed` | shift simulation through every chain of the routed netlists |
| `make sram-read-slack-eq_mf`, `make sram-read-slack-savaii_eq` | slow-corner slack of every SRAM read path, on a sign-off run's layout and parasitics |
| `make equiv-dfe-update` | proof of the DFE tap-update registers against the RTL on the chip's synthesized netlist |
| `make reset-sim` | four-state reset simulation of the chip's RTL |
| `make picture` | the layout picture |

`make NUM_CORES=6` was used for the runs in runs/ up to run 19; later runs
note their thread counts in runs/. A stage reruns when the
content of its inputs changes. build/ is a link to a folder outside the
checkout and is not committed.
