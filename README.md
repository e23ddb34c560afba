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
routed partition of run 57 (`make picture-eq_mf`), with its six SRAMs and its
ports on the west and east edges.
doc/savaii_eq_dfe_density.png
(`make density-picture`) maps the cell density of the DFE channel between
the feedback macros on run 57, the run that closes the chip's setup.
runs/run35_worst_path.txt keeps the DFE path that missed setup in runs 35
and 38, taken from sign-off's setup report.

## Status

The partition and its tap-window ECO are **signed off** (SIGNOFF PASS). The
chip and the chip-level ECO end **SIGNOFF OPEN**: every check passed but
two, and those two are 'tool:' rows in signoff/pending, where the check
cannot judge this design and a project check stands in. So the chip levels
are not signed off by the command; nothing else is open there. The RTL is
frozen. One project target is missed: the chip's clock skew at registers
(1.502 ns at slow against the specification's 0.4 ns), listed in
signoff/pending.

All figures below come from run 57: `make signoff` from a clean clone of
commit 8119511 with an empty build folder, `NUM_CORES` fixed per item by
mk/signoff.mk, run through from 03:18 to 06:44 without a stop
(runs/closure.rst, "Margins after the last passes, trial run 56 and run
57"). Later commits change the records and pictures, and commit 2767dcf
changes the design and the chip's flow: the padded chip clock tree of trial
runs 58 to 58c is on in the default flow, the DFE's update product selects
its sample with a register of its own (an RTL change, the record of trial
run 58 being its reason), and the shift-mode test clock stage takes a
lagging mux's test input from an earlier net. Run 59 of that commit
was stopped in the chip's routed load and slew repair, whose resized cells
overlapped their neighbours; commit 28ce5bb legalizes them. Run 60, `make
signoff` from a clean clone of commit 7c143fc, signed off the partition
(setup +0.318 ns, hold +0.036 ns) and passed that repair at the chip in 11
minutes, but its partition ECO failed on one load (u_window.window_first[2],
304.1 fF against 300 fF; commit 81fda99 upsizes such a driver, and trial run
60e of it signed the ECO off), and its chip's routed setup repair started at
-6.004 ns behind one padding buffer of the routed padding session that was
placed beyond its load and drives 0.55 pF. Run 60 was not completed
(runs/closure.rst, "Run 60 and trial run 60e: the resized cells legalized,
and a register over its load limit"). So the chip's figures below are those
of commit 8119511's flow and RTL; the chip of the current default flow has
no sign-off figures yet.

- The partition `eq_mf` ends **SIGNOFF PASS** (29 checks passed): setup
  +0.199 ns, hold +0.040 ns, power 72.75 mW. Its register skew is 0.293 ns
  at slow and 0.259 ns at fast, within the specification's 0.4 ns (`make
  check-targets-eq_mf` passed).
- The tap-window ECO on it added 421 cells, resized one, moved none and
  rerouted 896 nets (sign-off's figures), kept outline, pins, macros, grid and
  LEF, and its sign-off ends **SIGNOFF PASS** (29 checks): setup +0.160 ns,
  hold +0.052 ns.
- The chip `savaii_eq` ends **SIGNOFF OPEN** (29 checks passed, DRC, LVS,
  antennas, IR drop, power, electrical, slack, levels, crossings, equiv,
  record and gate-level simulation among them; open rtl and routing under
  their 'tool:' rows): setup +0.096 ns at slow, hold +0.018 ns (shift mode
  at fast), +0.057 ns in the functional mode at fast.
- The chip-level ECO keeps the chip's database whole and reads the ECO
  partition's views; it ends **SIGNOFF OPEN** on the same two 'tool:' rows,
  with the same timing.
- Own checks in the same run: flat timing, scan shift on the routed
  netlists, the four-state reset simulation, SRAM read slack at both levels,
  the DFE update equivalence, the pad list and ring map, and the signal
  layers passed; check-targets passed at eq_mf and failed at the chip on
  clock skew alone (listed in signoff/pending).
- `make handoff` wrote the 44 views of all four levels with a manifest
  naming commit 8119511.

**Release 1.0** is marked at commit 8119511, whose figures this README
gives. `signoff run --release` passed on run 57's build at eq_mf and, from
the patched tree, at eq_mf_eco (29 checks each). It was not run at the chip
or the chip-level ECO: the release bars allow nothing open, and their two
'tool:' rows are open. Earlier marks: 92c60e5 (run 38, the partition and
its ECO), 2262e85 (run 35) and 242797f (the partition alone).

| target | specification | measured, run 57 (commit 8119511) |
|---|---|---|
| core clock, slow 1.08 V 125 C, setup | 7.2727 ns, met | eq_mf +0.199 ns; eq_mf ECO +0.160 ns; chip and chip ECO +0.096 ns |
| hold, fast 1.32 V -40 C | met | eq_mf +0.040 ns; eq_mf ECO +0.052 ns; chip +0.057 ns in the functional mode |
| shift mode, 50 ns | setup and hold met | eq_mf met; chip setup +10.24 ns at slow, hold +0.018 ns at fast |
| reset recovery | met | met at both levels |
| SRAM read paths | within the 1.3 to 1.5 ns left by the access time | eq_mf met at all 6; chip met at all 5 at slow (`make sram-read-slack-*`) |
| throughput at 11.4 MSym/s input | at least 11.4 MSym/s | 11.40 MSym/s (signoff bench) |
| slicer error step at a tap swap, moving pre-echo | at most 1.0 dB | 0.799 dB (signoff bench) |
| bench runs, coverage, mutants | all pass; 90% of lines and branches; 85% of 30, 70% of 20 | passed at every level |
| gate-level simulation | passes | passed at every level |
| scan shift on the routed netlists | every chain flushes | passed (`make scan-shift-routed`) |
| four-state reset simulation | no control output unknown after reset | passes (`make reset-sim`) |
| die and core | 2,390 um die at most (the specification's goal) | die 2,390 um square (5,712,100 um2), core 1,688.64 x 1,689.66 um, partition 960.00 x 1,368.36 um |
| clock skew at registers | 0.4 ns at each level and corner | eq_mf 0.293 ns slow, 0.259 ns fast (met); chip 1.502 ns slow, 0.965 ns fast, 1.502 ns across the levels (`make check-targets`, misses; 0.291 ns with the padded tree of trial run 58c, which missed setup; the padded tree is the default flow since commit 2767dcf, not yet signed off) |
| clock-pin slew, typical | 150 ps | chip 122.7 ps; eq_mf met |
| shift-mode port skew | 1.5 ns | chip 1.394 ns, met |
| static IR drop | 2% chip, 1% partition | eq_mf 0.25%; chip 1.95% |
| power | (reported) | eq_mf 72.75 mW, eq_mf ECO 73.22 mW, chip 138.73 mW, chip ECO 139.19 mW |
| load limits | met | met at all four levels |
| DRC, LVS, antennas | clean | clean at all four levels, with the partition's and the chip's fill |
| equivalence, crossings, structure, constraints | pass | pass at all levels; chip rtl open on 36 registers as a 'tool:' row |
| flat timing | met | func setup +0.096 ns at slow, shift hold +0.018 ns at fast (`make flat-timing`) |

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
in run 57; commit 2767dcf turns them on with the padded tree.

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
  yet read. The partition meets the limit since its padding.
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
d5b94fb, 2113662 and 05ad7d3 (see Status). At freeze the levels synthesize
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
