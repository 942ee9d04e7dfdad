# Ischia-TL15

Ischia-TL15 is the 128 KB shared texture L1.5 cache of one GPU shader cluster.
Eight address-interleaved slices, each a hardened partition with four
256 x 128 data macros and four 64 x 28 tag macros, sit on a folded
bidirectional ring with four client stops and an L2 stop. It is built in ASAP7
for 900 MHz at the SS corner (0.63 V, 100 C).

![Routed top level: the eight slices under the north band](doc/images/ischia_tl15.png)

**Sign-off status.** Both levels are signed off. In run r21 both were built
by `make` from an empty build folder in a clean clone, and `make signoff`
then ran the slice's whole sign-off and the top's after it, each with
`--record`: the slice ended in `SIGNOFF PASS` (27 checks passed) and the top
in `SIGNOFF PASS` (29 passed), at commit 70d4f9a. The one layout change from
r20 is the slice's M6 supply pins, now written as rectangles one top M7 pitch
long (the specification's floorplan section says why); it took the top's
static drop from 2.68% / 2.88% to 0.495% / 0.517%. `signoff/pending` holds no
row. Both levels passed `signoff run --release` too, and the release
commit is tagged v1.0 (below). The RTL is frozen (see RTL freeze below).

The table gives the statement of work's targets against the measured results.
Each figure names its run in `runs/runs.csv`. Run r21 is the build of both
levels at commit 70d4f9a (the RTL of 8b14c73, the freeze with the functional
clock gates); its whole sign-off runs recorded their figures in
`runs/signoff.csv`, and `runs/10-supply-pins-and-release.rst` records it.
Every cell and wire of r21 equals r20's (`runs/09-clock-gates-and-closure.rst`);
the routed DEFs differ only in the slice's pin rectangles.

| target | limit | measured | run |
|---|---|---|---|
| slice, routed setup / hold (sign-off, all modes and corners) | >= 0 | +17.8 ps (SS) / +7.5 ps (FF) | r21 sign-off |
| top, routed setup / hold (sign-off, all modes and corners) | >= 0 | +16.2 ps (SS) / +11.5 ps (FF) | r21 sign-off |
| ring hops, flat across the hierarchy, routed | within the hop budget | all 24 meet in every mode; worst +125.5 ps setup (SS), +28.0 ps hold (FF); no register untimed | r21 flat timing |
| all-clients hit workload | >= 3.8 beats per cycle | 3.953 | r21 sign-off bench |
| hit latency, uncontended | <= 23 cycles | 21 | r21 sign-off bench |
| MSHR depth | 8 to 24, placed total nearest 216,000 cells | 8 | r10 |
| placed cells, eight slices and the top | about 216,000 | 235,033 (9% over; r18 304,844) | r21 |
| die area (goal of the locked limits) | <= 225,600 um2 | 214,750 um2 | r21 sign-off |
| functional clock gates, overridden in test | full scan with gates | slice 73 gates, 73.7% of flops; top 83, 62.9% | r20 |
| workload power | (recorded) | slice 40.47 mW, top 342.0 mW | r21 sign-off |
| SLVT share of instances | <= 32% per level | slice 11.84%, top 0.55% | r21 final netlists |
| slice utilization | 54% | 54.4% floorplan, 55.6% placed, 56.4% after the tree | r21 |
| channels between slices | <= 12 um | 10.0 um | r21 |
| static IR drop, slice share | <= 0.4% | 0.265% VDD, 0.267% VSS | r21 sign-off |
| static IR drop, top share | <= 2.0% | 0.495% VDD, 0.517% VSS (r20 2.68%, 2.88%) | r21 sign-off |
| static IR drop, sum at 1.25 times the workload | <= 3% | 0.95% VDD, 0.98% VSS | r21, `make check-ir-sum` |
| scan chains | 8 per level, within 5% | slice 820 to 821 flops, top 1,536 to 1,537 | r21 |
| scan flush through all 72 chains, routed netlists | pass | pass, 200 bits a chain | r21 |
| memory BIST of all 64 macros from the TAP, routed netlists | pass, and a macro fault reported | pass, played from the test-mode setup sequence (8 s); a coupling fault in every macro raises every fail flag, and one in slice 5's data macro of way 2 raises that macro's flag alone (8 s) | r21 |
| interconnect test of all 24 links from the TAP, routed netlists | pass, and a link fault caught | pass, 22,896 link bits, 24 links each with its own signature (88 s); the stuck bit through C0 is named, and only the links S1 to C0 and C0 to S0 fail (92 s) | r21 |
| control outputs known after reset (four states) | all | 13 of 13 in 400 cycles, routed netlists | r21 |
| slice DRC / LVS | clean | 0 in the 44 of 216 windows drawn / pass | r21 sign-off |
| top DRC / LVS | clean | 0 in the 453 of 2,265 windows drawn / pass | r21 sign-off |
| coverage (lines, branches) | >= 90% | slice 99.2%, 99.4%; top 99.3%, 96.5% | r21 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% / 95%; top 96.7% / 75% | r21 sign-off |

## What is done and what is open

Done: the specification and interface documents with the design review
tables; the Murphi models of the ring messages and the slice pipeline, the
ring model with the RTL's token release; the full RTL at MSHR depth 8 with
functional clock gates (73 in each slice, 83 at the top, test enable
`test_mode`); the self-checking testbench with its reference model; constraints for the five
modes; synthesis, floorplan, grid, placement, scan insertion, clock tree,
routing, a scripted ECO stage, stream-out and the hand-off views of both
levels; the test-mode setup sequence for chip test, which the routed-netlist
benches play; whole sign-off runs of both levels; and the project's own
checks: floorplan, chains, scan shift, flat timing across the hierarchy in
every mode, SLVT share, IR sum, four-state reset, the routed-netlist runs of
memory BIST with a fault in every macro and in one macro, the interconnect
test with a report for each link and with a stuck link bit, and a copy of
the sequence with one wrong step.

Open:

- The ring stop's eject registers and link registers, and seven smaller
  banks of 8 to 160 flops, keep their hold multiplexers: their enables come
  from the ring inputs, a reset or a late decode (the specification's section
  on clock gates lists them with the reasons).
- The locked planned cell counts (slice 50,000, top 32,000) are twice the
  statement of work's estimates (25,000 and 16,000); noted only.

Known weaknesses, from the runs and from reading the design:

- Surviving mutants of the r21 whole runs (both levels over the bars). At
  the slice: a response direction constant (mutant 10) that changes no
  direction for any client mask of slice 0, where it is planted, and the
  reset term of one ring stop inject entry's gate enable held low (mutant
  105), whose entry is always written before it is read as a valid flit. At
  the top: slice 3's eject data bit 92 of the counter-clockwise direction,
  which carries no fill or configuration access to that slice (27); slice
  3's wrapper instruction select without its wrapper reset, already 0 when
  the reset ends (92); the configuration node's reply register with its
  gate held open (94); request queue entry 9 of slice 1 taking the refused
  miss, which needs 14 queued requests where credits and the lookup stages
  allow 13 (97); the refused-miss list's entry 11 (100); and the L2 stop's
  fill port register loading every cycle, read only one cycle after a valid
  fill (108). These were traced by reading the RTL and the specification,
  not proved, apart from a bounded formal comparison of mutant 94 over 35
  steps run outside the repository, which found no difference. Mutant 94
  holds a clock gate's enable high and is not caught: the register loads
  from a source that changes only when a reply arrives while the node waits
  for it, so it holds the same value in every cycle in which it is read.
  The same gate held shut is caught. The mshr run's new check catches
  mutant 100 by hand in both simulators (2 of its 70 delay pairs), but not
  in sign-off's mutant run: the mutant misbehaves only while entry 12 holds
  a value it was never written, and those flops have no reset.
- Hold buffers rose with the gates: the top has 4,606 (r18 4,617) and the
  slice 1,081 (r18 398), mostly on shift paths between gated and ungated
  branches where a chain's run of gated flops starts or ends.
- The slice's clock skew rose from 11.9 ps to 50.9 ps with the gates
  (sign-off's figure), within its port and slew limits.
- The test-mode setup sequence drives the same pattern on every link, so
  two links crossed between slices would pass its part of the routed
  interconnect run. The testbench's own patterns with each link's signature,
  which follow the sequence there, catch them. A link through a client or
  L2 stop shares its capture with the link on the other side of the stop,
  so a fault on either fails both in the link report.
- Scan capture is not simulated (no test patterns); only shift is.
- Memory power and drop figures rest on the kit's typical-only memory views
  and are estimates; sign-off gives each memory about 2.55 mW, tag and data
  memories alike, against the plan's 0.6 and 3.0 mW.
- The top's drop was judged with each bump's 16 um pad as points every 2 um
  on the M9 strap under it; the pad size is this project's assumption.
- Sign-off's drop analysis draws a hardened block's current at the middle of
  each pin rectangle, so the top's figure follows how finely the slice's
  pins are cut: one rectangle per M6 strap read 2.68%, 10.8 um rectangles
  0.495%, 5.4 um rectangles 0.43% (trial). The layout tool's own drop
  analysis, which spreads a block's current in its own way, read 1.14% on
  the r20 layout, also under the top's share of 2.0%.

## Release 1.0

Release 1.0 is commit 294112f, tagged v1.0. Its design and layout are
r21's. In a clean clone, `make` built both levels from an empty build
folder at ca4064b, and `make signoff` ran both whole runs with `--record`
and the own checks at 70d4f9a; the checkout then moved to 294112f, where
`make` rebuilt nothing (no input of the layout changed after ca4064b) and
`make signoff-release` ran `signoff run --release` on both levels:

| level | verdict | checks | record compared | time, 14 cores |
|---|---|---|---|---|
| ischia_slice | `SIGNOFF PASS` | 28 passed | 23 of 23 figures within bounds | 24 min |
| ischia_tl15 | `SIGNOFF PASS` | 30 passed | 24 of 24 figures within bounds | 53 min |

The commits after 294112f change only the README, the run records and the
documents. `make handoff HANDOFF_RUN=r21` packed the hand-off from the
release runs' output (the integration notes list each file).

## RTL freeze

The RTL is frozen as of commit 8b14c73. The freeze of the first full pass
(90264ca) was lifted for the functional clock gates, which the statement of
work asks for under full scan and the design lacked. A later RTL change
needs a reason from a report, a review or a failing test. The measured
figures of run r20 (equal in r21) are below, beside r18's. Cell counts and areas leave out
taps, fill and decap cells, and the top's leave out the slices.

| figure | slice r18 | slice r20 | top r18 | top r20 |
|---|---|---|---|---|
| cells, synthesized / placed / routed | 28,353 / 30,830 / 32,009 | 21,695 / 23,942 / 26,115 | 45,672 / 58,204 / 63,598 | 33,483 / 44,497 / 50,907 |
| cell area, placed / routed (um2) | 4,734.7 / 4,840.1 | 4,188.1 / 4,426.8 | 8,724.1 / 9,056.8 | 7,586.6 / 8,079.0 |
| flops behind clock gates | 0 of 6,567 | 4,837 of 6,567 | 0 of 12,351 | 7,764 of 12,351 |
| outline (um) | 182.088 x 110.160 | 172.584 x 110.160 | 1,582.416 x 142.560 | 1,506.384 x 142.560 |

The slice's width is set from its synthesized area for 54% utilization at
400 rows, and the die follows from eight slices with 10.008 um channels, the
north band, the south strip and the east region (214,750 um2 against the
goal of 225,600). The specification's section on RTL freeze gives the
derivation, and its section on cells by unit the cells of each unit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | self-checking top-level testbench, macro models and the reference model |
| `models/` | Murphi models of the ring and slice protocols (`make model`) |
| `constraints/` | SDC for both levels and all five modes |
| `flow/`, `scripts/` | layout scripts (OpenROAD Tcl), scan insertion and the project's own checks |
| `tools/` | the tool layer: which tool runs each step, the synthesis script and tool settings |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs, recorded sign-off figures and records of the runs that decided something |
| `tests/` | the test-mode setup sequence, cases for the checks, scan shift, four-state reset and routed-netlist benches |

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It synthesizes
the slice and takes it to GDS and its views, checks the floorplan and the scan
chains against their targets, simulates a scan flush through every chain,
proves the placed slice equal to its RTL, runs the sign-off command's early
constraint checks on both levels, shows each own check failing on a bad input,
and runs the sign-off command's lock, design, bench and mutant checks on both
levels. A clean run of `.ci/run` from 02714e9, with an empty HOME and 8
threads, printed "1 passed, 0 failed" after 40 minutes (`make ci` 2,400 s).

`make` builds both levels to GDS and their views. After sign-off,
`make handoff` packs the hand-off into `build/handoff` (GDS, LEF, Liberty for
three corners, netlists, SPEF per extraction corner, resolved SDC per mode,
scan chains, sign-off configurations and the test-mode setup sequence,
`tests/sequence/ischia_tl15_test_setup.seq`) with a manifest and checksums,
as listed in the integration notes.
`make signoff` runs the whole sign-off of the slice and then of the top, each
with `--record`, never overlapped, and then the project's own checks on the
routed netlists (`make -k signoff-checks`): floorplan and chain checks, SLVT
share, the IR sum at 1.25 times the workload, the four-state reset run, scan
shift through all 72 chains, memory BIST and the interconnect test played
from the test-mode setup sequence, the stuck link bit, a copy of the
sequence with one wrong step, and flat timing across the hierarchy in every
mode. Each of these runs alone as a make target of the same name. In r21,
on 14 cores, the slice's whole run took 32 minutes and the top's 60. After
a recorded `make signoff`, `make signoff-release` runs `signoff run
--release` on the slice and then the top: the release bars, with nothing
open and every figure compared with `runs/signoff.csv`. `SIGNOFF_JOBS`
sets the cores of a sign-off run.

Other targets: `make bench` (the testbench's twelve runs in the simulator),
`make model` (the Murphi models; needs `rumur`), `make hops`, `make images`
(the pictures above and the density maps of the run records),
`make cells-by-unit`, `make mode-sdc` (constraints resolved by mode), and
`make bump-sources`, which writes the top's bump list into its sign-off
configuration after a change of outline (the top's sign-off refuses a list
that does not match the floorplan).

A timing ECO repairs the last setup or hold misses of a routed level without
a rebuild. `make slice-eco` or `make top-eco` writes `5_eco.odb` from
`5_route.odb`, with the margins `ECO_SETUP_MARGIN` (3 ps) and
`ECO_HOLD_MARGIN` (6 ps), and `make ECO=1` (or `SLICE_ECO=1`, `TOP_ECO=1`)
has the finish stage, the GDS and the views take that database. The ECO is
off by default.

The project needs the sign-off command `signoff` (installed in `/opt/signoff`),
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator, KLayout, Python 3, the Murphi model checker `rumur` (for `make
model` only; Debian package `rumur`), and the team's synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. Only `SIGNOFF PASS` from
`signoff` counts as signed off.
