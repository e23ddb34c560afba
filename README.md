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

The routed chip of run 57 (`make picture`): signal pads blue, supply pads
grey, bond pads gold, SRAM macros orange with a dark bar on their pin edge,
the `eq_mf` partition light blue, standard cells green, the process-monitor
keep-out and the placement blockage beside FB0 hatched red. Below it the
routed partition of run 61, the same database as run 62's of the current RTL
(`make picture-eq_mf`), with its
six SRAMs and its ports on the west and east edges.
doc/savaii_eq_dfe_density.png
(`make density-picture`) maps the cell density of the DFE channel between
the feedback macros on run 57, the run that closes the chip's setup.
runs/run35_worst_path.txt keeps the DFE path that missed setup in runs 35
and 38, taken from sign-off's setup report.

## Status

The RTL has changed since the chip was last laid out and signed off. Four
defects were mended, each shown first by a test that failed on the old RTL
and passes now (runs/swap-fifo-ring.rst, runs/model-swap-steps.rst):

- a second ready mark made in the cycle of a bank swap was lost
  (commit d5b94fb; `make unit-sim-mf`, 8 of 42 cases failed before);
- after an overflow and an RX_CLK stop the receive FIFO dropped the first
  sample of the restart, because its write side judged fullness against a
  read pointer synchronized before the stop (commit d5b94fb; the bench's
  rxstop run);
- RING_RST_N on the core edge that starts an access could leave the ring
  unanswered until RST_N or run a partly loaded command (commits d5b94fb and
  2113662; `make unit-sim-ring`, 26 of 61 runs failed before);
- taps toggled across the coring edge between estimates, most of all the
  main path's PN511 sidelobe at lag 65 (commit 05ad7d3, the known-sidelobe
  term of the tap formula).

On this RTL the RTL-level checks pass at both levels: the ten bench runs,
coverage and mutants (`bash .ci/run`), the two unit simulations and the
four-state reset simulation.

The slicer error limit is **missed** and listed in signoff/pending: the
bench's 22-field preecho case reads 1.081 dB (RTL and model agree at all 20
swaps), and the model's sweep over 78 runs (`make swap-steps`) 1.71 dB,
against 1.0 dB. The sidelobe term took the sweep from 5.53 dB; what remains is
the field sync segment's own excess over a data segment (about 0.65 dB on
average at swaps that move no tap) and the segment-to-segment spread
(specification, Limits of the structure, which also states what the
verification channels leave out).

Run 62 is `make signoff` from a clean clone of commit 97e8bd5 with an empty
build folder, advanced to commit fc01f4a before the chip's stages (the
partition's inputs are the same in both), with `SIGNOFF_ARGS=--record`, so
that runs/signoff.csv takes the new figures. It rebuilt the partition of
run 61 to the same figures, and `eq_mf` ends **SIGNOFF PASS** (28 checks;
the record check writes its figures instead of comparing them). Two flow
changes come with it (runs/closure.rst, "Run 62: the tap loader fenced, and
the ECO's frozen cells kept"):

- the partition ECO's repair passes keep every cell of the frozen database
  at its master and place (commit 97e8bd5; run 61's ECO had moved two
  resized frozen cells);
- the tap loader stays in the estimator's fence (commit 7b0dbf3): left free,
  it lay along the output strip east of FB2, where FB2's write nets run,
  and trial run 61e's global route repair ended at -3.055 ns on FB2's write
  data; with it fenced, trial run 62a and run 62 end that repair at
  -1.158 ns with an overflow of 113 (279 before).

The partition's tap-window ECO on it also ends **SIGNOFF PASS** (28
checks, its frozen check with every frozen cell in place), after its
sign-off was run again by hand without the pending row of the old miss,
which the check reported as stale.

The chip of run 62 did not route: its detailed router stood at 31,737
violations after two iterations and 90 minutes. Run 63 builds the chip again
from the tree stage on run 62's placement with two flow changes
(runs/closure.rst, "Run 63: clock repeaters by load group"):

- a long leaf net of the clock tree gets a buffer for each far group of
  loads rather than one at the centre of all of them (commit 75cc789): one
  such buffer had hung the DFE's history gate, the receive clock mux and
  CAP's SRAM on wires of over a millimetre, the global route's hold repair
  answered with about 1,500 delay cells in the DFE, and detailed routing
  then met the crowding. With the groups, the global route's repair ends at
  -0.454 ns and detailed routing reaches no violations in 37 minutes;
- the chip's routed repair keeps its incremental global routes off the pad
  ring (commit 408c4da), where the I/O cells' supply pins had drawn repaired
  nets round the die into shorts with IOVDD and IOVSS.

Run 63 reached the chip's routed repair, whose first stage's detailed route
had not converged (178 violations after 18 iterations) when the run was
stopped for a third finding: the scan stitching had ordered every chain by
height across the whole core width, which gave the chip 991 mm and the
partition 621 mm of scan links. Commit 9565b24 orders them column by
column as intended (61 mm at the partition's global placement; runs/closure.rst,
"Scan links in the correlator's band"). Run 64, `make signoff` from a clean
clone of commit 9565b24 with an empty build folder and
`SIGNOFF_ARGS=--record`, started at 23:23 to build both levels again and
was rebuilding the partition when this was written. The chip and the
chip-level ECO of the current RTL therefore have **no sign-off** yet. The
partition figures below are run 62's (commit fc01f4a, before the scan fix),
and the chip figures are run 57's (commit 8119511), the last chip that was
signed off, of the RTL before these changes and before commit 2767dcf's
update-product select register.

Run 57 was `make signoff` from a clean clone of commit 8119511 with an empty
build folder (runs/closure.rst, "Margins after the last passes, trial run 56
and run 57"). Its chip and chip-level ECO ended **SIGNOFF OPEN**: every check
passed but two 'tool:' rows in signoff/pending, where the check cannot judge
this design and a project check stands in. Runs 59 and 60 of the padded clock
tree (commits 2767dcf and 7c143fc) did not complete (runs/closure.rst), and
commit afc63ac turns the padded tree off again. Two project targets are
missed: the slicer error step above, and the chip's clock skew at registers
(1.502 ns at slow in run 57 against the specification's 0.4 ns).

- The partition `eq_mf`, run 62 (this RTL, the database of run 61):
  **SIGNOFF PASS** (28 checks), setup +0.273 ns, hold +0.072 ns, power
  71.45 mW; register skew 0.170 ns at slow and 0.160 ns at fast (`make
  check-targets-eq_mf` passed).
- The tap-window ECO on it, run 62: **SIGNOFF PASS** (28 checks), setup
  +0.238 ns, hold +0.069 ns, power 71.91 mW, no frozen cell moved or
  resized.
- The chip `savaii_eq`, run 57: **SIGNOFF OPEN** (29 checks passed, open
  rtl and routing under their 'tool:' rows): setup +0.096 ns at slow, hold
  +0.018 ns (shift mode at fast), +0.057 ns in the functional mode at fast.
  The chip-level ECO of run 57 ended the same way with the same timing.
- Own checks of run 57: flat timing, scan shift on the routed netlists,
  SRAM read slack at both levels, the DFE update equivalence, the pad list
  and ring map, and the signal layers passed; check-targets failed at the
  chip on clock skew alone.

**Release 1.0** is marked at commit 8119511 (run 57). `signoff run
--release` passed on run 57's build at eq_mf and eq_mf_eco (29 checks each),
and was not run at the chip levels, whose two 'tool:' rows are open. Earlier
marks: 92c60e5 (run 38), 2262e85 (run 35) and 242797f (the partition alone).

| target | specification | measured: eq_mf in run 62 (this RTL), chip levels in run 57 (commit 8119511) |
|---|---|---|
| core clock, slow 1.08 V 125 C, setup | 7.2727 ns, met | eq_mf +0.273 ns; eq_mf ECO +0.238 ns (run 62); chip and chip ECO +0.096 ns (run 57); chip of this RTL -0.454 ns after the global route's repair and -1.486 ns on the routed extraction ahead of the routed repair (run 63, stopped in the routed repair) |
| hold, fast 1.32 V -40 C | met | eq_mf +0.072 ns; eq_mf ECO +0.069 ns; chip +0.057 ns in the functional mode (run 57) |
| shift mode, 50 ns | setup and hold met | eq_mf met (run 62); chip setup +10.24 ns at slow, hold +0.018 ns at fast (run 57) |
| reset recovery | met | met at eq_mf (run 62) and at the chip (run 57) |
| SRAM read paths | within the 1.3 to 1.5 ns left by the access time | eq_mf met at all 6 (run 61); chip met at all 5 at slow (run 57) (`make sram-read-slack-*`) |
| throughput at 11.4 MSym/s input | at least 11.4 MSym/s | 11.40 MSym/s (signoff bench, this RTL) |
| slicer error step at a tap swap, moving pre-echo | at most 1.0 dB | **missed**: 1.081 dB on the bench's 22-field preecho case (20 swaps, this RTL); 1.71 dB over the model's 78 runs of pre-echoes of 0.05 to 0.1, real and quadrature, 10 to 40 symbols early, 30 to 36 dB, fields 3 and 4 segments apart (`make swap-steps`); listed in signoff/pending |
| bench runs, coverage, mutants | all pass; 90% of lines and branches; 85% of 30, 70% of 20 | passed at both levels on this RTL (CI) |
| gate-level simulation | passes | eq_mf passed (run 62); chip levels passed in run 57 |
| scan shift on the routed netlists | every chain flushes | passed on run 57's netlists (`make scan-shift-routed`) |
| four-state reset simulation | no control output unknown after reset | passes on this RTL (`make reset-sim`) |
| die and core | 2,390 um die at most (the specification's goal) | die 2,390 um square (5,712,100 um2), core 1,688.64 x 1,689.66 um, partition 960.00 x 1,368.36 um |
| clock skew at registers | 0.4 ns at each level and corner | eq_mf 0.170 ns slow, 0.160 ns fast (met, run 62); chip 1.502 ns slow, 0.965 ns fast, 1.502 ns across the levels (run 57, `make check-targets`, misses; 0.291 ns with the padded tree of trial run 58c, which missed setup) |
| clock-pin slew, typical | 150 ps | chip 122.7 ps (run 57); eq_mf met (run 62) |
| shift-mode port skew | 1.5 ns | chip 1.394 ns, met (run 57) |
| static IR drop | 2% chip, 1% partition | eq_mf 0.23% (run 62); chip 1.95% (run 57) |
| power | (reported) | eq_mf 71.45 mW, eq_mf ECO 71.91 mW (run 62); chip 138.73 mW, chip ECO 139.19 mW (run 57) |
| load limits | met | met at eq_mf (run 62) and at the chip levels (run 57) |
| DRC, LVS, antennas | clean | clean at eq_mf (run 62) and at the chip levels (run 57), with the partition's and the chip's fill |
| equivalence, crossings, structure, constraints | pass | pass at eq_mf (run 62) and at the chip levels (run 57); chip rtl open on 36 registers as a 'tool:' row |
| flat timing | met | func setup +0.096 ns at slow, shift hold +0.018 ns at fast (run 57, `make flat-timing`) |

The chip ECO's timing, clock, electrical and layout figures are the chip's,
since it keeps the chip's database; its IR drop (1.96%) and power (139.19 mW)
include the ECO partition.

**The flow's changes behind run 57.** The partition pads its early clock
branches with buffer chains at the tree stage, after the strip buffers and
twice on the routed, extracted database (CLOCK_BALANCE and
CLOCK_BALANCE_ROUTED; runs/closure.rst, "Clock latency padding, trial runs
46 and 47" and "Clock latency padding on the routed database, trial runs 48
to 52"), which raised its power from 70.11 to 72.75 mW. The chip feeds the
partition's clock pin by the partition's register insertion, from the
earliest tree node when none leads by so much, and its load pass applies the
SRAMs' bus load limits, which the flow's STA had left unchecked. Since
commit 8119511 the chip's useful-skew stage takes every register below its
0.1 ns margin, and its load passes work to 0.9 of each limit and run once
more after the final setup pass: in run 55 the antenna stage's rerouting
had taken one endpoint from +0.003 to -0.014 ns and two loads over their
limits after the last passes, which cannot buffer on the routed nets. The
chip's own regional trunks and padding (trial runs 44, 47 and 51) were off
in run 57. Commit 2767dcf turned them on with the padded tree, and commit
afc63ac turns them off again, after run 60.

Open items, each also in signoff/pending or runs/ where it applies:

- Clock skew at registers: chip 1.502 ns at slow (attempts on its tree in
  signoff/pending). Trial run 58 padded every branch up to the latest
  register of either level and met the limit on its final database (0.311
  ns at slow, 0.303 ns at fast, 0.332 ns across the levels), but its chip
  failed sign-off on setup (-0.178 ns, u_dfe.u_ff.first_slot to
  update_product_i[18], which then gets too little useful skew) and on the
  shift-mode port skew (1.786 ns, the output registers behind their test
  clock mux). Trial run 58c, with launch-side useful skew and a test clock
  chain for the output registers, kept the limit (0.291 ns) and still
  missed setup by 0.067 ns on the same path and the shift-mode port skew at
  1.646 ns, now on the receive registers (runs/closure.rst). Commit
  2767dcf fixes both causes (a select register of its own for the
  product's sample, and the receive unit's test input from an earlier net:
  0.962 ns from the mean on trial run 58c's database, trial run 58d) and
  makes the padded tree the default. Run 59 of that commit was stopped in
  the routed load and slew repair (resized cells left overlapping, fixed by
  commit 28ce5bb), and run 60 reached the chip's routed setup repair at
  -6.004 ns, where the first routed padding session had put
  clock_pad_1239314 75 um beyond its load with 0.55 pF on its output
  (u_dfe.u_ff.use_i registers at up to 7.516 ns): the session's
  incremental route laid its input and output nets 2,153 um and 2,574 um
  long between cells within 160 um of each other; why it detoured is not
  yet read. Commit afc63ac turns the padded tree off again. The partition
  meets the limit since its padding.
- The chip of the current RTL: run 61 did not reach routing (the field sync
  detector spread across the core; commit a1defbc registers its prefix
  match), and trial run 61e's global route repair stopped at -3.055 ns on
  FB2's write data, whose nets ran past the tap loader in the output strip.
  With the loader fenced (commit 7b0dbf3), run 62 reached -1.158 ns after
  the global route's repair (run 57: -1.528 ns) but did not route, since
  the global route's hold repair had crowded the DFE with delay cells. Run
  63, with the clock repeaters by load group and the pad ring closed to the
  routed repair's global routes, reached -0.454 ns there and routed without
  violations; its routed repair was stopped for the scan stitching fix of
  commit 9565b24, and run 64 builds both levels again with it. The chip and
  its ECO are not yet signed off
  (runs/closure.rst, "Run 63: clock repeaters by load group").
- The slicer error limit, missed as given above, and three limits that the
  review of the sidelobe term found (design review rows G1, G2 and G4): a
  pre-echo that moves within about 8 symbols of the main path raises the
  slicer error by 2.5 to 10 dB at each move in the model, moves away from a
  swap are not measured by mse_step_db, and the verification channels'
  quadrature rail is a stand-in at half the Hilbert amplitude, with which
  the step figures would differ.
- 'tool:' rows, each with the check that stands in:
  `savaii_eq:routing:top_layer` (and the ECO's) counts the chip's ports,
  which are the 70 um TopMetal2 bond pads of the kit's I/O cells (`make
  signal-layers`: no router wire of a signal net above Metal5, 37,240 of
  37,296 routed signal nets on Metal5 and below in run 57, the rest the
  pads' own pins); `savaii_eq:rtl:registers` (and the ECO's) reads 36 DFE
  tap-update registers as differing from the RTL behind the Booth-mapped
  products (`make equiv-dfe-update` proves all 36 equal to the RTL on the
  synthesized netlist, and equiv ties that netlist to the final one). Both
  were run again alone with signoff 1.6d on run 43's chip and on run 57's
  chip, and in runs 45, 55 and 57, and read as before.
- Weaknesses: in the default flow the slew pass (flow/eco_design.tcl) still
  puts a buffer in front of an input pin that is over its slew limit, which
  in runs 35, 38, 43 and 45 put sg13g2_buf_2 in front of FB2's clock pin and
  in front of two antenna diodes (ANTENNA_362, ANTENNA_363), whose protection
  then applies to the buffer's short net; the rules of commit 32ff91a that
  avoid this are off with the trunks. The chip's setup passes after the
  useful-skew stage cannot buffer on a routed database (RSZ-0075 on every
  driver, then RSZ-0074; trial runs 41, 44 and 56, run 55) and go on with
  sizing alone, so setup after them rests on the margins left before; the
  chip's setup margin in run 57 is 0.096 ns. The partition's padding
  raises its registers' insertion against its SRAMs' (macros 1.265 to
  2.050 ns, registers 2.327 to 2.620 ns at slow in runs 55 and 57); its
  sign-off timing, which includes the SRAM pins, and the SRAM read slack
  check passed with it.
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
