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

The routed chip of run 35 (`make picture`): signal pads blue, supply pads
grey, bond pads gold, SRAM macros orange with a dark bar on their pin edge,
the `eq_mf` partition light blue, standard cells green, the process-monitor
keep-out and the placement blockage beside FB0 hatched red. Below it the
routed partition of run 35 (`make picture-eq_mf`), with its six SRAMs and its
ports on the west and east edges. doc/savaii_eq_dfe_density.png (`make
density-picture`) maps the cell density of the DFE channel between the
feedback macros on run 35, with the cells of the worst setup path marked
(runs/run35_worst_path.txt, taken from sign-off's setup report). Run 38
rebuilt both levels' final databases byte for byte equal to run 35's, so the
pictures show run 38's layout too.

## Status

The design is **not signed off**. The RTL is frozen. The partition and its
ECO are signed off; the chip and the chip-level ECO are not.

All figures below come from run 38: `make signoff` run once, from a clean
clone of commit 92c60e5 with an empty build folder, `NUM_CORES` fixed per
item by mk/signoff.mk. It built both levels to GDS, built both ECO levels,
ran `signoff run` at all four levels, the own checks and `make handoff`, in
3 h 09 min (runs/closure.rst, "Full sign-off from a clean checkout, run 38").
Its chip figures equal those of run 35, the release checkout before it. Two
own items of that run were run again on its outputs, as said below.

- The partition `eq_mf` ends **SIGNOFF PASS** (29 checks passed, and again
  with `--release`): setup +0.258 ns, hold +0.048 ns. Its register skew of
  0.675 ns at slow is over the specification's 0.4 ns target (`make
  check-targets-eq_mf`, in signoff/pending).
- The tap-window ECO on it added 400 cells, resized one, moved none and
  rerouted 825 nets (sign-off's figures), kept outline, pins, macros, grid and
  LEF, and its sign-off ends **SIGNOFF PASS** (29 checks, and again with
  `--release`): setup +0.185 ns, hold +0.054 ns.
- The chip `savaii_eq` ends **SIGNOFF OPEN**: 26 checks passed (DRC, LVS,
  antennas, IR drop, power, levels and gate-level simulation among them), and
  every failing item stands in signoff/pending: setup -0.541 ns at slow (9
  endpoints, the DFE's update product), shift-mode hold -0.404 ns (5
  endpoints, the receive FIFO's write pointer into its synchronizer), one
  clock pin at 183 ps of slew at typical against 150, 2 pins of slew and 23
  of load at slow (FB2's read data the worst), and two 'tool:' rows (below).
- The chip-level ECO keeps the chip's database whole and reads the ECO
  partition's views. Its frozen, levels, LVS and DRC checks now pass (the
  partition ECO's sign-off is found, and the frozen start is the frozen
  chip's last layout stage). Its sign-off in run 38 read SIGNOFF FAIL with 24
  checks passed, on the chip's own open items and on two rows of this
  repository that run 38 showed stale: a pending DRC row under which nothing
  failed any more, and a recorded power figure (65.96 mW, taken while the
  partition was left out) against the 136.52 mW now measured. Both are
  corrected at this commit; see the last paragraph of this section.
- `make handoff` wrote the views of all four levels (GDS, LEF, Liberty and
  SPEF per corner, netlist, SDC per mode; 44 files) with a manifest naming
  commit 92c60e5.

**Release 1.0** is marked at commit 92c60e5 for the partition and its ECO:
in run 38, `signoff run signoff/eq_mf.toml --release` and `signoff run
signoff/eq_mf_eco.toml --release` (the latter from the patched tree, where
the lock check has no lock to compare and reads N/A) each ended SIGNOFF PASS
with 29 checks, on the databases whose figures the table gives. `signoff run
--release` cannot pass at the chip or the chip-level ECO, which have open
items. Earlier marks: 2262e85 (run 35) and 242797f (the partition alone).

| target | specification | measured, run 38 |
|---|---|---|
| core clock, slow 1.08 V 125 C, setup | 7.2727 ns, met | eq_mf +0.258 ns; eq_mf ECO +0.185 ns; chip -0.541 ns (9 of 8,799 endpoints) |
| hold, fast 1.32 V -40 C | met | eq_mf +0.048 ns; eq_mf ECO +0.054 ns; chip +0.052 ns in the functional mode |
| shift mode, 50 ns | setup and hold met | eq_mf met; chip setup +10.48 ns, hold -0.404 ns at slow (5 endpoints) |
| reset recovery | met | met at both levels |
| SRAM read paths | within the 1.3 to 1.5 ns left by the access time | eq_mf +1.232 (u_dl1) to +1.457 ns; chip +0.724 (FB2) to +1.572 ns at slow (`make sram-read-slack-*`) |
| throughput at 11.4 MSym/s input | at least 11.4 MSym/s | 11.40 MSym/s (signoff bench) |
| slicer error step at a tap swap, moving pre-echo | at most 1.0 dB | 0.799 dB (signoff bench) |
| bench runs, coverage, mutants | all pass; 90% of lines and branches; 85% of 30, 70% of 20 | passed at every level |
| gate-level simulation | passes | passed at every level |
| scan shift on the routed netlists | every chain flushes | 8 chains of 824 to 826 cycles, 256 bits each, none wrong (`make scan-shift-routed`) |
| four-state reset simulation | no control output unknown after reset | passes (`make reset-sim`) |
| die and core | 2,390 um die at most (the specification's goal) | die 2,390 um square (5,712,100 um2), core 1,688.64 x 1,689.66 um, partition 960.00 x 1,368.36 um |
| clock skew at registers | 0.4 ns at each level and corner | eq_mf 0.675 ns slow, 0.429 ns fast; chip 1.507 ns slow, 0.970 ns fast, 1.507 ns across the levels (`make check-targets`, misses) |
| clock-pin slew, typical | 150 ps | chip 183 ps at one pin (miss); eq_mf met |
| shift-mode port skew | 1.5 ns | met |
| static IR drop | 2% chip, 1% partition | eq_mf 0.22%; chip 1.91% |
| power | (reported) | eq_mf 70.11 mW, eq_mf ECO 70.57 mW, chip 136.07 mW, chip ECO 136.52 mW |
| DRC, LVS, antennas | clean | clean at all four levels, with the partition's and the chip's fill |
| equivalence, crossings, structure, constraints | pass | pass at all levels; chip rtl open on 36 registers as a 'tool:' row |
| flat timing | met | func setup -0.541 ns at slow, shift hold -0.299 ns at fast, func hold +0.052 ns (`make flat-timing`, miss) |

The chip ECO's timing, clock, electrical and layout figures are the chip's,
since it keeps the chip's database; its IR drop (1.92%) and power (136.52 mW)
include the ECO partition.

Own items of run 38 and what was run again:

- `sram-read-slack-savaii_eq` failed in run 38 because it ran beside the chip's
  sign-off, whose layout it reads, before that layout was written; run again
  on run 38's outputs once the sign-off had ended, it passed (all 5 read
  paths, FB2 +0.724 ns the least). It now runs in the last wave.
- `flat-timing` failed in run 38 on the same paths and on 49 drivers whose
  loads the flow's SPEF leaves out. It now reads both levels' sign-off
  netlists and parasitics (commit 7ee225b); run on run 38's sign-off outputs
  it read exactly sign-off's figures (the table above) and no unannotated
  load.
- `check-targets-eq_mf` and `check-targets-savaii_eq` failed on clock skew
  only, as listed in signoff/pending; all other items passed.

**After run 38.** Commit 7be3da1 adds scripted passes to the chip's routed
repair: useful skew on registers that miss setup while their outputs have
slack to spare, shift-mode hold by delay cells at the failing pins, a buffer
beside each driver over its load or slew limit, a clock buffer beside a
register whose clock pin is over 140 ps, and a last setup pass. Trial run 40
ran them on a copy of run 35's routed chip (not a clean run): before its
final stage, sign-off read setup +0.059 ns, hold +0.044 ns, shift hold met at
every corner, and every clock-slew, load and slew item met. After the final
stage (legalization, antenna diodes, fill) setup read -0.057 ns on one
endpoint (u_seq.seq_slot[3] to u_dfe.u_fb.mem_men), hold +0.022 ns, and the
rest stayed met; LVS, antennas, IR drop, gate-level simulation and equiv
passed, and rtl read only the 36 registers of the 'tool:' row. A last setup
pass at 0.2 ns margin to absorb the final stage (trial run 41) stopped with
RSZ-0074 and was not taken; the same pass at 0.05 ns run once more after the
antenna repair (trial run 42) read setup +0.058 ns and hold +0.022 ns at
sign-off's slack check, so the final stage now runs it there, followed by
the antenna repair again (not yet run through fill and full sign-off). The chip and its ECO have not been rebuilt with
these passes by `make signoff`; that is the next run. The pending rows for the chip's timing and electrical items therefore
still give run 38's figures. The chip ECO's two stale rows are corrected here:
the DRC row is removed, and runs/signoff.csv holds the chip ECO's power as
recorded by a second sign-off of run 38's chip ECO with `--record`, which
ended **SIGNOFF OPEN** with 25 checks passed and every failure pending.

Open items, each also in signoff/pending or runs/ where it applies:

- Chip setup at slow (-0.541 ns in run 38, the DFE's update product),
  shift-mode hold (-0.404 ns), clock-pin slew (183 ps) and the load and slew
  items: met in trial run 40 except setup, -0.057 ns on one endpoint after
  the final stage (a 490 fF register output), which trial run 42 met with a
  setup pass after the antenna repair; not yet in a full run.
- Chip clock skew (1.507 ns at slow) and the partition's (0.675 ns).
- 'tool:' rows, each with the check that stands in:
  `savaii_eq:routing:top_layer` (and the ECO's) counts the pads' own
  TopMetal2 pins (`make signal-layers`: no router wire of a signal net above
  Metal5); `savaii_eq:rtl:registers` (and the ECO's) reads 36 DFE tap-update
  registers as differing from the RTL behind the Booth-mapped products (`make
  equiv-dfe-update` proves all 36 equal to the RTL on the synthesized
  netlist, and equiv ties that netlist to the final one).
- Weaknesses found by reading, not yet acted on: the slew pass
  (flow/eco_design.tcl) puts a buffer in front of an input pin that is over
  its slew limit, which in runs 35 and 38 put buffers in front of FB2's clock
  pin and in front of two antenna diodes (ANTENNA_362, ANTENNA_363), whose
  protection then applies to the buffer's short net.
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
