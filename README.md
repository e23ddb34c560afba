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

The routed chip of run 43, whose databases run 45 rebuilt byte for byte
(`make picture`): signal pads blue, supply pads
grey, bond pads gold, SRAM macros orange with a dark bar on their pin edge,
the `eq_mf` partition light blue, standard cells green, the process-monitor
keep-out and the placement blockage beside FB0 hatched red. Below it the
routed partition of run 35 (`make picture-eq_mf`), with its six SRAMs and its
ports on the west and east edges; runs 38, 43 and 45 rebuilt the partition
byte for byte, so it shows their partition too. doc/savaii_eq_dfe_density.png
(`make density-picture`) maps the cell density of the DFE channel between
the feedback macros on run 43, the run that meets setup at the chip.
runs/run35_worst_path.txt keeps the DFE path that missed setup in runs 35
and 38, taken from sign-off's setup report.

## Status

The design is **not signed off**. The RTL is frozen. The partition and its
ECO are signed off. The chip and the chip-level ECO end **SIGNOFF OPEN** with
nothing open but two 'tool:' rows, and the project's own clock-skew target is
missed at both levels.

All figures below come from run 45: `make signoff` run once, from a clean
clone of commit f38878a with an empty build folder, `NUM_CORES` fixed per
item by mk/signoff.mk. It built both levels to GDS, built both ECO levels,
ran `signoff run` at all four levels, the own checks and `make handoff`, in
3 h 04 min (runs/closure.rst, "Full sign-off at commit f38878a, run 45").
Its four final databases equal those of run 43 (commit 82ed8c4) byte for
byte, and every sign-off figure is run 43's. Later commits add switches
that are off in the flow, records, a fallback in the tap-window ECO's setup
repair for when RSZ-3006 stops it, and one step of the default flow: a load
pass after the partition's antenna stage, which buffers a driver over its
load limit (below). The default flow has not been run again from a clean
checkout since run 45.

- The partition `eq_mf` ends **SIGNOFF PASS** (29 checks passed): setup
  +0.258 ns, hold +0.048 ns. Its register skew of 0.675 ns at slow is over the
  specification's 0.4 ns target (`make check-targets-eq_mf`, in
  signoff/pending with five attempts, the last two below).
- The tap-window ECO on it added 400 cells, resized one, moved none and
  rerouted 825 nets (sign-off's figures), kept outline, pins, macros, grid and
  LEF, and its sign-off ends **SIGNOFF PASS** (29 checks): setup +0.185 ns,
  hold +0.054 ns.
- The chip `savaii_eq` meets setup (+0.058 ns at slow), hold (+0.032 ns,
  shift mode at fast, the worst over both modes and all corners), clock-pin
  slew, load and slew. Its sign-off ends **SIGNOFF OPEN**: 29 checks passed
  (DRC, LVS, antennas, IR drop, power, levels, crossings, equiv, gate-level
  simulation and the record among them), open only routing and rtl under
  their 'tool:' rows (below).
- The chip-level ECO keeps the chip's database whole and reads the ECO
  partition's views; frozen, levels, LVS and DRC pass, and it ends
  **SIGNOFF OPEN** with 29 checks passed, open only the same two 'tool:'
  rows.
- The project's own checks in the same run passed: flat timing, scan shift
  on the routed netlists, the four-state reset simulation, SRAM read slack
  at both levels, the DFE update equivalence, the pad list and ring map, and
  the signal layers. check-targets failed at both levels on clock skew alone,
  the misses listed in signoff/pending.
- `make handoff` wrote the views of all four levels (GDS, LEF, Liberty and
  SPEF per corner, netlist, SDC per mode; 44 files) with a manifest naming
  commit f38878a.

**Release 1.0** is marked at commit 92c60e5 for the partition and its ECO
(`signoff run --release` passed at eq_mf and eq_mf_eco in run 38, 29 checks
each; runs 43 and 45 rebuilt the same partition databases). `signoff run --release`
cannot pass at the chip or the chip-level ECO while 'tool:' rows are open.
Earlier marks: 2262e85 (run 35) and 242797f (the partition alone).

| target | specification | measured, run 45 (commit f38878a) |
|---|---|---|
| core clock, slow 1.08 V 125 C, setup | 7.2727 ns, met | eq_mf +0.258 ns; eq_mf ECO +0.185 ns; chip +0.058 ns |
| hold, fast 1.32 V -40 C | met | eq_mf +0.048 ns; eq_mf ECO +0.054 ns; chip +0.053 ns in the functional mode |
| shift mode, 50 ns | setup and hold met | eq_mf met; chip setup +10.33 ns at slow, hold +0.032 ns at fast |
| reset recovery | met | met at both levels |
| SRAM read paths | within the 1.3 to 1.5 ns left by the access time | eq_mf +1.232 (u_dl1) to +1.457 ns; chip +0.730 (FB2) to +1.573 ns at slow (`make sram-read-slack-*`) |
| throughput at 11.4 MSym/s input | at least 11.4 MSym/s | 11.40 MSym/s (signoff bench) |
| slicer error step at a tap swap, moving pre-echo | at most 1.0 dB | 0.799 dB (signoff bench) |
| bench runs, coverage, mutants | all pass; 90% of lines and branches; 85% of 30, 70% of 20 | passed at every level |
| gate-level simulation | passes | passed at every level |
| scan shift on the routed netlists | every chain flushes | 8 chains of 824 to 826 cycles, 256 bits each, none wrong (`make scan-shift-routed`) |
| four-state reset simulation | no control output unknown after reset | passes (`make reset-sim`) |
| die and core | 2,390 um die at most (the specification's goal) | die 2,390 um square (5,712,100 um2), core 1,688.64 x 1,689.66 um, partition 960.00 x 1,368.36 um |
| clock skew at registers | 0.4 ns at each level and corner | eq_mf 0.675 ns slow, 0.429 ns fast; chip 1.483 ns slow, 0.952 ns fast, 1.483 ns across the levels (`make check-targets`, misses) |
| clock-pin slew, typical | 150 ps | chip 139.6 ps; eq_mf met |
| shift-mode port skew | 1.5 ns | chip 1.397 ns, met |
| static IR drop | 2% chip, 1% partition | eq_mf 0.22%; chip 1.91% |
| power | (reported) | eq_mf 70.11 mW, eq_mf ECO 70.57 mW, chip 136.13 mW, chip ECO 136.58 mW |
| DRC, LVS, antennas | clean | clean at all four levels, with the partition's and the chip's fill |
| equivalence, crossings, structure, constraints | pass | pass at all levels; chip rtl open on 36 registers as a 'tool:' row |
| flat timing | met | func setup +0.058 ns at slow, func hold +0.053 ns at fast, shift hold +0.032 ns at fast (`make flat-timing`, both levels' sign-off netlists and parasitics) |

The chip ECO's timing, clock, electrical and layout figures are the chip's,
since it keeps the chip's database; its IR drop (1.92%) and power (136.58 mW)
include the ECO partition.

**Trials after run 43, off in the flow.** Commit 32ff91a adds regional clock
trunks for the chip's far registers and two rules for the routed slew pass
(runs/closure.rst, "Chip clock tree by regions, trial run 44"). Trial run 44,
with them on, brought the chip's register skew at slow from 1.483 ns to
0.852 ns on the routed, extracted database before the final stage, but two
trunk buffers drove 11 and 9 loads against the kit's fanout limit of 8, 6
pins broke their slew or load limit, and the last setup pass stopped twice
with RSZ-0074; the fanout is now capped (not yet run). flow/clock_balance.tcl
then adds clock latency padding behind CLOCK_BALANCE: chains of buffers
ahead of the tree branches whose registers lead the latest one, at the tree
stage and, at eq_mf, again after the strip buffers (runs/closure.rst, "Clock
latency padding, trial runs 46 and 47"). On the partition, trial run 46b
reached 0.426 ns at slow and 0.189 ns at fast on the routed and repaired
database (0.675 and 0.429 ns in run 45), with the flow's setup at +0.302 ns;
on the chip, with the trunks, trial run 47 read 0.157 ns at the tree stage
and 1.015 ns at global route, and was not routed. Neither trial ran fill,
the final stage or sign-off, so both stay off until a full run from a clean
checkout shows them. With the switches off and the padding code in place,
the tree stages of both levels rebuilt run 43's databases byte for byte,
and the partition's global route stage rebuilt its cells, places and
connections (its database file differs between runs 43 and 45 as well).

**Padding on the routed database, runs 48 to 52, off in the flow.**
flow/eq_mf/clock_routed.tcl pads the partition's early branches twice more on
the routed database, on sign-off's extraction, before the routed repair
(CLOCK_BALANCE_ROUTED; runs/closure.rst, "Clock latency padding on the
routed database, trial runs 48 to 52"). Run 50, `make signoff` from a clean
clone of commit e539ec1 with both switches on at eq_mf, met the skew target
at the partition (0.293 ns at slow, 0.259 ns at fast), but the partition's
and its ECO's sign-off failed: one register output at 302 fF against 300 fF
after the antenna stage, and the record, since the padding buffers raised
the partition's power from 70.11 to 72.75 mW. The load pass after the antenna stage,
now in the flow, fixed the net; trial run 52 ran run 50's partition again
from detailed routing with it and ended **SIGNOFF PASS** (29 checks, setup
+0.199 ns, hold +0.040 ns, 0.293 ns of skew), with runs/signoff.csv's power
taken from run 50 in its working tree only. Run 50's chip, on the padded
partition, met setup (+0.094 ns) and hold (+0.045 ns) but failed FB2's
A_DOUT[27] load (69.55 fF against 64 fF), the record (excepted endpoints)
and levels, its skew across the levels rose to 1.623 ns, and the chip ECO
missed hold by 0.023 ns into the partition's reg_addr[1]. The same padding at the chip
(trial run 51) moved every register about 1 ns later against the SRAM clocks
and started the routed setup repair at -3.329 ns, and was stopped. The
switches stay off until one full run signs off with them and
runs/signoff.csv takes that run's figures.

Open items, each also in signoff/pending or runs/ where it applies:

- Clock skew at registers: chip 1.483 ns at slow (six attempts on its tree;
  the best routed figure 0.852 ns in trial run 44, not taken), partition
  0.675 ns in the default flow (five attempts; run 50 from a clean checkout
  met it at 0.293 ns with the padding on, but did not sign off, above).
- 'tool:' rows, each with the check that stands in:
  `savaii_eq:routing:top_layer` (and the ECO's) counts the chip's ports,
  which are the 70 um TopMetal2 bond pads of the kit's I/O cells (`make
  signal-layers`: no router wire of a signal net above Metal5);
  `savaii_eq:rtl:registers` (and the ECO's) reads 36 DFE tap-update
  registers as differing from the RTL behind the Booth-mapped products (`make
  equiv-dfe-update` proves all 36 equal to the RTL on the synthesized
  netlist, and equiv ties that netlist to the final one). Both were run again
  alone with signoff 1.6d on run 43's chip, and in run 45, and read as
  before.
- Weaknesses: in the default flow the slew pass (flow/eco_design.tcl) still
  puts a buffer in front of an input pin that is over its slew limit, which
  in runs 35, 38, 43 and 45 put sg13g2_buf_2 in front of FB2's clock pin and
  in front of two antenna diodes (ANTENNA_362, ANTENNA_363), whose protection
  then applies to the buffer's short net; the rules of commit 32ff91a that
  avoid this are off with the trunks. The last setup pass's buffering can
  stop with RSZ-0074 on a routed database (trial runs 41 and 44); runs 43 and
  45 did not meet it. Clock latency padding raises the registers' insertion
  against the SRAMs' (by about 0.8 ns at the chip in trial run 47), which the
  SRAM write paths have not yet been read against.
- Surviving mutants that no port can observe are listed in runs/mutants.rst.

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
