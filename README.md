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

![Routed partition](doc/eq_mf_routed.png)

The routed chip of run 69 (`make picture`): signal pads blue, supply pads
grey, bond pads gold, SRAM macros orange with a dark bar on their pin edge,
the `eq_mf` partition light blue, standard cells green, the process-monitor
keep-out and the placement blockage beside FB0 hatched red. Below it the
routed partition of run 69 (`make picture-eq_mf`), with its six SRAMs and
its ports on the west and east edges.
doc/savaii_eq_dfe_density.png (`make density-picture`) maps the cell
density of the DFE channel between the feedback macros on run 69.
runs/run35_worst_path.txt keeps the DFE path that missed setup in runs 35
and 38, taken from sign-off's setup report.

## Status

Figures in this section come from run 69, `SIGNOFF_ARGS=--record make
signoff` from a clean clone of commit 5546fbc with an empty build folder
(runs/closure.rst, "Run 69"), unless another run is named. The chip rows
of runs/signoff.csv are that run's; with them, the chip's and the chip
ECO's sign-off run again on that build without `--record` passed the
record check.

| level | sign-off (run 69, commit 5546fbc) |
|---|---|
| `eq_mf` | **SIGNOFF PASS**, 28 checks |
| `eq_mf` tap-window ECO | **SIGNOFF PASS**, 28 checks |
| `savaii_eq` | **SIGNOFF OPEN**, 27 checks passed; open only on its rows in signoff/pending: routing and rtl ('tool:' rows) and the slicer error goal (a miss) |
| `savaii_eq` chip-level ECO | **SIGNOFF OPEN**, the same 27 passed and the same three rows open |

No check of the run failed outside signoff/pending. Of the own checks that
`make signoff` runs, `make check-targets-savaii_eq` (clock skew) and `make
swap-steps` (slicer error) fail, each as a listed miss; the rest pass.
Release 1.0 (commit 8119511, run 57) is of the RTL before the mends below
and has the three defects of the ring, the bank swap and the receive FIFO;
run 69's layout is of the current RTL.

The RTL holds four mends made after release 1.0, each shown first by a test
that failed on the old RTL and passes now (runs/swap-fifo-ring.rst,
runs/model-swap-steps.rst):

- RING_RST_N on the core edge that starts an access could leave the ring
  unanswered until RST_N or run a partly loaded command (commits d5b94fb
  and 2113662; `make unit-sim-ring`);
- a second ready mark made in the cycle of a bank swap was lost (commit
  d5b94fb; `make unit-sim-mf`);
- after an overflow and an RX_CLK stop the receive FIFO dropped the first
  sample of the restart (commit d5b94fb; the bench's rxstop run);
- taps toggled across the coring edge between estimates, most of all the
  main path's PN511 sidelobe at lag 65 (commit 05ad7d3, the known-sidelobe
  term of the tap formula).

The chip's sign-off bench in run 69 passed its rxstop run among 15 of 15
items, and CI of commit 5546fbc passed `make unit-sim-mf` (42 cases) and
`make unit-sim-ring` (48 runs).

The chip's sign-off entry for RING_RST_N names the three reset-domain
crossings that the mended ring has, where registers that RST_N alone resets
take data from registers that the ring reset clears at any time, each with
the reason that makes it safe (commit 1e9822b; sign-off does not judge
reset-domain crossings). The chip's crossings check passed (14 of 14 items).

Shift-mode hold at the chip is repaired by delay cells after the routed
repair (slow and fast corners) and once more on the final database after
the last antenna repair (fast and typical corners). In run 69 that last
pass found 15 endpoints at fast missing by up to 0.071 ns, all in the DFE's
feedback unit, put 26 delay cells in front of 18 of its pins and left
+0.052 ns; the antenna pass after it found no violation.

| target | specification | run 69 |
|---|---|---|
| core clock, slow 1.08 V 125 C, setup | 7.2727 ns, met | eq_mf +0.580 ns; eq_mf ECO +0.042 ns; chip +0.115 ns (u_dfe.u_ff.update_product_i[4]) |
| hold, fast 1.32 V -40 C | met | eq_mf +0.053 ns; eq_mf ECO +0.055 ns; chip +0.113 ns in the functional mode, +0.052 ns in shift (+0.115 ns at typical) |
| shift mode, 50 ns | setup and hold met, port skew at most 1.5 ns | met at both levels; chip port skew 1.114 ns |
| reset recovery | met | met at both levels |
| SRAM read paths | within the 1.3 to 1.5 ns left by the access time | eq_mf met at all 6 (least 1.693 ns); chip met at all 5 at slow (least 0.525 ns, FB2) |
| throughput at 11.4 MSym/s input | at least 11.4 MSym/s | 11.40 MSym/s (sign-off bench) |
| slicer error step at a tap swap, moving pre-echo | at most 1.0 dB | **missed**: 1.081 dB on the bench's 22-field preecho case; 1.71 dB over the model's 78 runs (`make swap-steps`); listed in signoff/pending |
| bench runs, coverage, mutants | all pass; 90% of lines and branches; 85% of 30, 70% of 20 | passed at both levels |
| gate-level simulation | passes | passed at both levels |
| scan shift on the routed netlists | every chain flushes | passed (`make scan-shift-routed`, 8 chains) |
| four-state reset simulation | no control output unknown after reset | passed (`make reset-sim`) |
| die and core | 2,390 um die at most (the specification's goal) | die 2,390 um square, core 1,688.64 x 1,689.66 um, partition 960.00 x 1,368.36 um |
| clock skew at registers | 0.4 ns at each level and corner | eq_mf 0.183 ns slow, 0.127 ns fast (met); chip **0.900 ns** slow, 0.395 ns fast, across the levels **1.025 ns** slow, **0.523 ns** fast (`make check-targets`); listed in signoff/pending |
| clock-pin slew, typical | 150 ps | eq_mf 144.6 ps; chip 99.5 ps |
| static IR drop | 2% chip, 1% partition | eq_mf 0.26%; chip 1.90% |
| power, typical, workload run | (reported) | eq_mf 71.05 mW, eq_mf ECO 71.48 mW; chip 134.97 mW, chip ECO 135.40 mW |
| DRC, LVS, antennas | clean | clean at all four levels |
| equivalence, crossings, structure, constraints | pass | pass at all four levels; chip rtl open on 36 registers as a 'tool:' row |
| flat timing | met | met (`make flat-timing`: func setup +0.115 ns at slow, func hold +0.111 ns and shift hold +0.052 ns at fast) |

The chip ECO's timing, clock, electrical and layout figures are the chip's,
since it keeps the chip's database; its power includes the ECO partition.

Open items, each also in signoff/pending or runs/ where it applies:

- The slicer error limit (signoff/pending, swap-steps and
  bench_mse_step_db): **missed**, and no mend within the structure was
  found. model/swap_isi.py splits the slicer error around each swap on four
  channels inside the promised conditions: the moving pre-echo's own
  precursor, which neither the three feedforward taps ahead of the cursor
  nor the matched filter's taps (estimated while the pre-echo lay a symbol
  or more later) reach, is 55 to 75% of P before the swap and grows by 1.18
  to 1.23 in the field sync segment, whose symbols are all +5 or -5
  (runs/model-swap-steps.rst, "The slicer error by source"). Three limits
  that the design review found stand with it (rows G1, G2 and G4): a
  pre-echo that moves within about 8 symbols of the main path raises the
  slicer error by 2.5 to 10 dB at each move in the model, moves away from a
  swap are not measured by mse_step_db, and the verification channels'
  quadrature rail is a stand-in at half the Hilbert amplitude.
- Clock skew at registers: chip 0.900 ns at slow against 0.4 ns, 1.025 ns
  across the levels. The padded tree of trial runs 58 to 60 met it on its
  final database but missed setup there; it is off (signoff/pending and
  runs/closure.rst give the attempts).
- 'tool:' rows, each with the check that stands in:
  `savaii_eq:routing:top_layer` (and the ECO's) counts the chip's ports,
  which are the 70 um TopMetal2 bond pads of the kit's I/O cells (`make
  signal-layers`: no router wire of a signal net above Metal5, 36,567 of
  36,621 routed signal nets on Metal5 and below, the rest the pads' own
  pins); `savaii_eq:rtl:registers` (and the ECO's) reads 36 DFE
  tap-update registers as differing from the RTL behind the Booth-mapped
  products (`make equiv-dfe-update` proves all 36 equal to the RTL on the
  synthesized netlist, and equiv ties that netlist to the final one). Both
  were judged again by signoff 1.6d in run 69 and read as before.
- Weaknesses: in the default flow the slew pass (flow/eco_design.tcl) still
  puts a buffer in front of an input pin that is over its slew limit, which
  in runs 35, 38, 43 and 45 put sg13g2_buf_2 in front of FB2's clock pin and
  in front of two antenna diodes, whose protection then applies to the
  buffer's short net (in run 69 FB2's clock pin hangs on the tree's leaf
  buffer clkbuf_leaf_8_core_clk; the diodes' nets were not read). The
  chip's setup passes after the useful-skew stage cannot buffer on a routed
  database (RSZ-0075, then RSZ-0074) and go on with sizing alone, so setup
  after them rests on the margins left before. The flow's own timing at the
  global route's hold repair reads the forwarded output clock with the
  corners mixed, which sign-off, one corner at a time, passes. The
  partition ECO's setup margin is 0.042 ns.
- Surviving mutants that no port can observe are listed in runs/mutants.rst.

## RTL freeze

The RTL is frozen at commit 5cda415. Later RTL changes need a reason from a
report, a review finding or a failing test; the last are those of commits
d5b94fb, 2113662 and 05ad7d3 (see Status) and a1defbc (run 61's report). At freeze the levels synthesize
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
| tb/ | self-checking top-level testbench, four-state reset bench, unit benches of the partition's bank swap (tb/mf) and of the ring under RING_RST_N (tb/ring) |
| model/ | bit-exact Python model, independent cross-check, rule checks, vector generator |
| tests/cases/ | vectors written by model/generate.py |
| constraints/ | SDC per level and mode, and the flow's SDC per level |
| flow/ | Tcl flow on OpenROAD-flow-scripts, per level |
| mk/ | make rules for routing, checks, scan and simulations |
| scripts/ | own checks (floorplan and targets, flat timing, scan shift, reset and unit simulations), fill, layout picture |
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
and on the chip's synthesized netlist, the four-state reset simulation and the
two unit simulations.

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
| `make swap-steps` | the slicer error step at every tap swap after the first, bit-exact model over the verification channels (78 runs) |
| `python3 model/swap_isi.py` | the slicer error of the segments around each swap, split into the moving pre-echo's ISI, other ISI and the rest, on four channels inside the step limit's conditions |
| `make unit-sim` (`unit-sim-mf`, `unit-sim-ring`) | Icarus unit simulations: the bank swap at the partition's ports, cycle by cycle, and three copies of the ring unit with RING_RST_N before, after and split across each core edge after a command |
| `make picture`, `make picture-eq_mf`, `make density-picture` | the layout pictures and the DFE channel's density map (`DENSITY_MARK_FILE=runs/run35_worst_path.txt` marks run 35's worst path) |
| `make fill-eq_mf` | the partition's own metal, Activ and GatPoly fill of its GDS |
| `make eco-src`, `make eco-lint` | the patched copy of the tree for the tap-window ECO, and its lint |
| `make eco-views-eq_mf`, `make signoff-eq_mf_eco` | the ECO on a copy of the frozen partition database, and its sign-off |
| `make eco-savaii_eq`, `make signoff-savaii_eq_eco` | the chip on the ECO partition's views, and its sign-off |
| `make signoff` | every level built and signed off, with the own checks and the hand-off, in four waves of items run side by side with fixed thread counts (mk/signoff.mk); summary in build/signoff/summary.txt |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in one folder with a manifest |
| `make check-maps`, `make signal-layers` | pad list and ring map against the netlist and decoder; signal wires up to Metal5 |

`make NUM_CORES=6` was used for the runs in runs/ up to run 19; later runs
note their thread counts in runs/. A stage reruns when the
content of its inputs changes. build/ is a link to a folder outside the
checkout and is not committed.
