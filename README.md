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
(runs/run35_worst_path.txt, taken from sign-off's setup report).

## Status

The design is **not signed off**. The RTL is frozen. The partition and its
ECO are signed off; the chip and the chip-level ECO are not.

All figures below come from run 35: both levels and both ECO levels built
from empty build folders in one checkout of the flow of commit 644bcb0 (the
partition and its ECO at a2d6a08, whose partition files are the same), with
make goals run one after another and side by side in that checkout (runs/
closure.rst, "Release checkout, run 35"). `make signoff` itself, one command
from a clean checkout to every verdict, has not been run end to end: its
items were run as their own make goals, and the chip's routed repair was
finished by hand after a script fix (commit 644bcb0) with the stages before
it kept.

- The partition `eq_mf` ends **SIGNOFF PASS** (29 checks passed, `make
  signoff-eq_mf`), with the figures of the frozen run 27: setup +0.258 ns,
  hold +0.048 ns. Its register skew of 0.675 ns at slow is over the
  specification's 0.4 ns target (`make check-targets-eq_mf`, in
  signoff/pending).
- The tap-window ECO on it (`make eco-views-eq_mf fill-eq_mf_eco`) added 400
  cells, resized one, moved none and rerouted 825 nets (sign-off's figures),
  kept outline, pins, macros, grid and LEF, and its sign-off ends **SIGNOFF
  PASS** (29 checks, `make signoff-eq_mf_eco`): setup +0.185 ns, hold
  +0.054 ns.
- The chip `savaii_eq` passes 25 checks, DRC, LVS, antennas, IR drop, power,
  levels and gate-level simulation among them. Its sign-off read FAIL on rtl
  and on two pending rows that no longer failed (port skew, now met); with
  signoff/pending as committed here the open items are setup -0.541 ns at
  slow (9 endpoints, the DFE's update product), shift-mode hold -0.404 ns
  (5 endpoints, the receive FIFO's write pointer into its synchronizer), one
  clock pin at 183 ps of slew at typical against 150, and the electrical
  rows (2 pins of slew, 23 pins of load, FB2's read data the worst), and two
  'tool:' rows (below).
- The chip-level ECO (`make eco-savaii_eq`) keeps the chip's database whole
  and reads the ECO partition's views. Its sign-off (SIGNOFF FAIL, 21
  passed) shows the chip's own open items; its frozen check refuses a final
  database equal to its start, and its levels and lvs checks find no
  sign-off of the partition under the macro's name eq_mf, since the ECO
  partition's is named eq_mf_eco ('tool:' rows below). With the partition
  then checked flat inside it, DRC reports 6,144 metal1_pin off-grid markers
  inside the partition's outline, which neither the partition's own DRC nor
  the frozen chip's reports; this is open and has not been read further.

**Release 1.0** is marked at commit 2262e85 for the partition and its ECO:
in run 35, `signoff run signoff/eq_mf.toml --release` and `signoff run
signoff/eq_mf_eco.toml --release` (the latter from the patched tree, made at
a2d6a08, whose partition files are the same, and where the lock check has
no lock to compare and reads N/A) each ended SIGNOFF PASS
with 29 checks, on the databases whose figures the table gives. `signoff run
--release` cannot pass at the chip or the chip-level ECO, which have open
items. An earlier mark at commit 242797f covered the partition alone.

| target | specification | measured, run 35 |
|---|---|---|
| core clock, slow 1.08 V 125 C, setup | 7.2727 ns, met | eq_mf +0.258 ns; eq_mf ECO +0.185 ns; chip -0.541 ns (9 of 8,799 endpoints) |
| hold, fast 1.32 V -40 C | met | eq_mf +0.048 ns; eq_mf ECO +0.054 ns; chip +0.052 ns in the functional mode |
| shift mode, 50 ns | setup and hold met | eq_mf met; chip setup +10.48 ns, hold -0.404 ns at slow (5 endpoints) |
| reset recovery | met | met at both levels |
| SRAM read paths | within the 1.3 to 1.5 ns left by the access time | eq_mf +1.421 and +1.457 ns, chip +0.724 (FB2) to +1.572 ns at slow (`make sram-read-slack-*`) |
| throughput at 11.4 MSym/s input | at least 11.4 MSym/s | 11.40 MSym/s (signoff bench) |
| slicer error step at a tap swap, moving pre-echo | at most 1.0 dB | 0.799 dB (signoff bench) |
| bench runs | all pass | 15 of 15 (chip), 13 of 13 (eq_mf), 17 of 17 (chip ECO) |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | chip 99.2% lines, 97.9% branches, mutants 93.3% and 95%; passed at every level |
| gate-level simulation | passes | 20 of 20 (chip), 24 of 24 (chip ECO) |
| scan shift on the routed netlists | every chain flushes | 8 chains of 824 to 826 cycles, 256 bits each, none wrong (`make scan-shift-routed`) |
| four-state reset simulation | no control output unknown after reset | passes; EQ_SOFT known in all 54 symbols with OUT_VALID (`make reset-sim`) |
| die and core | 2,390 um die at most (the specification's goal) | die 2,390 um square (5,712,100 um2), core 1,688.64 x 1,689.66 um, partition 960.00 x 1,368.36 um |
| clock skew at registers | 0.4 ns at each level and corner | eq_mf 0.675 ns slow, 0.429 ns fast; chip 1.507 ns slow, 0.970 ns fast, 1.507 ns across the levels (`make check-targets`, misses) |
| clock-pin slew, typical | 150 ps | chip 183 ps at one pin (miss); eq_mf met |
| shift-mode port skew | 1.5 ns | chip met (1.398 ns) |
| static IR drop | 2% chip, 1% partition | eq_mf 0.22%; chip 1.91% |
| DRC, LVS, antennas | clean | clean at both levels, with the partition's and the chip's fill; the chip ECO 6,144 DRC markers inside the partition (open) |
| equivalence, crossings, structure, constraints | pass | pass at both levels; chip rtl open on 36 registers as a 'tool:' row |
| flat timing | met | func setup -0.261 ns at slow, shift hold -0.318 ns at fast, func hold met (`make flat-timing`, miss) |

Open items, each also in signoff/pending or runs/ where it applies:

- Chip setup at slow: -0.541 ns on the DFE's 8 x 12-bit update product
  (last_sample to update_product_i), 9 endpoints; the routed repair sized
  down to -0.443 ns on its own extraction.
- Chip shift-mode hold from the receive FIFO's write pointer into its
  synchronizer's first stage (-0.404 ns at slow), a pair that the flow times
  only as a crossing, without hold.
- Chip clock skew (1.507 ns at slow) and the partition's (0.675 ns); one
  clock pin at 183 ps of slew.
- Electrical: FB2's read data pins load 102 to 129 fF against the SRAM's
  64 fF, and 2 slew misses; a buffer beside each SRAM output (trial run 36)
  cost 1.7 ns of setup at global routing and was dropped.
- Flat timing: the same setup and shift-hold paths, and 49 drivers whose
  loads the flow's SPEF leaves out.
- 'tool:' rows, each with the check that stands in:
  `savaii_eq:routing:top_layer` counts the pads' own TopMetal2 pins (`make
  signal-layers`: 37,190 of 37,246 routed signal nets on Metal5 and below,
  the rest pad pins); `savaii_eq:rtl:registers` reads 36 DFE tap-update
  registers as differing from the RTL behind the Booth-mapped products (`make
  equiv-dfe-update` proves all 36 equal to the RTL on the synthesized
  netlist, and equiv ties that netlist to the final one);
  `savaii_eq_eco:frozen:run` refuses a final database that equals its start,
  which the chip ECO keeps by design (a byte comparison stands in);
  `savaii_eq_eco:lvs:inside/eq_mf` and `savaii_eq_eco:levels:eq_mf` do not
  take the ECO partition's passing sign-off as the macro's (that sign-off's
  own DRC and LVS, and its --release run, stand in).
- The chip ECO's DRC markers inside the partition (above), and its power
  figure (65.96 mW), which leaves out the partition for the same reason.
- `make handoff` wrote the views of both frozen levels in run 35 (GDS, LEF,
  Liberty and SPEF per corner, netlist, SDC per mode) and then stopped at
  the partition's ECO: its sign-off, run from the patched tree with the work
  folder outside it, lists no database among its inputs, so scripts/
  handoff.py cannot tie the parasitics to the database and writes no
  manifest.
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
| `make signoff` | every level built and signed off, with the own checks, summary in build/signoff/summary.txt |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in one folder with a manifest |
| `make check-maps`, `make signal-layers` | pad list and ring map against the netlist and decoder; signal wires up to Metal5 |

`make NUM_CORES=6` was used for the runs in runs/ up to run 19; later runs
note their thread counts in runs/. A stage reruns when the
content of its inputs changes. build/ is a link to a folder outside the
checkout and is not committed.
