# Ischia-TL15

Ischia-TL15 is the 128 KB shared texture L1.5 cache of one GPU shader cluster.
Eight address-interleaved slices, each a hardened partition with four
256 x 128 data macros and four 64 x 28 tag macros, sit on a folded
bidirectional ring with four client stops and an L2 stop. It is built in ASAP7
for 900 MHz at the SS corner (0.63 V, 100 C).

![Placed top level: the eight slices under the north band](doc/images/ischia_tl15.png)

**Sign-off status.** The slice is signed off: its whole run r18, with the
testbench as it stood before f899eb8, ended in `SIGNOFF PASS`, though its
DRC drew no window over the supply vias that fail at the top. The top is
not. Its whole r18 run passed 25 checks, among them setup, hold, LVS and
gate-level simulation. It failed DRC (1,280 markers of one rule at the
slice's supply vias over the tag memories) and levels (the run overlapped
the slice's second whole run, and the check passes when run again), and
left power and IR open on the locked limits. Every open item stands in
`signoff/pending` with its reason. The RTL is frozen (see RTL freeze below).

The table gives the statement of work's targets against the measured results.
Each figure names its run in `runs/runs.csv` and the commit of its inputs.
Run r18 is the rebuild of both levels into an empty build folder at commit
f5a25b0, with whole sign-off runs of both levels; its sign-off figures are
recorded in `runs/signoff.csv`.

| target | limit | measured | run |
|---|---|---|---|
| slice, routed setup / hold (sign-off, all modes and corners) | >= 0 | +7.0 ps (SS) / +8.4 ps (FF) | r18 sign-off |
| top, routed setup / hold (sign-off, all modes and corners) | >= 0 | +3.5 ps (SS) / +8.6 ps (FF) | r18 sign-off |
| ring hops, flat across the hierarchy, routed | within the hop budget | all 24 meet; worst +166.7 ps setup (SS), +38.3 ps hold (FF) | r18 flat timing |
| all-clients hit workload | >= 3.8 beats per cycle | 3.953 | r18 sign-off bench |
| hit latency, uncontended | <= 23 cycles | 21 | r18 sign-off bench |
| MSHR depth | 8 to 24, placed total nearest 216,000 cells | 8 | r10 |
| placed cells, eight slices and the top | about 216,000 | 304,844 (41% over) | r18 |
| SLVT share of instances | <= 32% per level | slice 11.4%, top 1.3% | r18 final netlists |
| slice utilization | 54% | 54.3% floorplan, 55.5% placed, 56.0% after the tree | r18 |
| channels between slices | <= 12 um | 10.0 um | r18 |
| static IR drop, slice share | <= 0.4% | 0.245% VDD, 0.247% VSS | r18 sign-off |
| static IR drop, top share and the sum at 1.25 times the workload | <= 2.0%, <= 3% | not measured (locked limits, see below) | |
| scan chains | 8 per level, within 5% | slice 820 to 821 flops, top 1,536 to 1,537 | r18 |
| scan flush through all 72 chains, routed netlists | pass | pass, 200 bits a chain | r18 |
| memory BIST of all 64 macros from the TAP, routed netlists | pass | pass | r18 |
| interconnect test of all 24 links from the TAP, routed netlists | pass, and a placed link fault caught | pass; the stuck bit is named | r18 |
| control outputs known after reset (four states) | all | 13 of 13 in 400 cycles, RTL and routed netlists | r18 |
| slice DRC / LVS | clean | 0 in the 46 of 228 windows drawn / pass | r18 sign-off |
| top DRC / LVS | clean | 1,280 markers of M4.W.3 (pending) / pass | r18 sign-off |
| coverage (lines, branches) | >= 90% | slice 99.2%, 99.4%; top 99.3%, 96.8% | bench at f899eb8, `--only` runs after r18 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% / 95%, top 93.3% / 95% | bench at f899eb8, `--only` runs after r18 |

## What is done and what is open

Done: the specification and interface documents with the design review
tables; the Murphi models of the ring messages and the slice pipeline; the
full RTL at MSHR depth 8; the self-checking testbench with its reference
model; constraints for the five modes; synthesis, floorplan, grid, placement,
scan insertion, clock tree, routing, stream-out and the hand-off views of
both levels; whole sign-off runs of both levels; and the project's own
checks: floorplan, chains, scan shift, flat timing across the hierarchy,
SLVT share, IR sum (which fails without the top's figure), four-state reset, and the routed-netlist runs of memory
BIST and the interconnect test with a stuck link bit.

Open:

- The top's power and static IR drop. The locked top limits give memory power
  to fakeram_256x128 and fakeram7_64x28, but those macros sit inside the
  slices, so the sign-off command's power and IR checks of the top stop with
  "fakeram_256x128 must be a macro of the layout". The locked file misstates
  the requirements and is not mended. Both items stay in `signoff/pending`,
  and the project's IR sum check (`make check-ir-sum`) fails for want of the
  top's figure.
- The top's DRC. Rule M4.W.3 fails at 1,280 places in the 477 of 2,385
  windows that the run drew. Each is the 0.216 x 0.096 um M4 enclosure of a
  slice via from the M5 straps down to a tag memory's M4 supply rail. The
  memories have no layout in the kit and are empty cells in the GDS, so at the
  top the enclosure stands alone with an edge of four minimum widths. The
  slice's own run drew 46 of 228 windows, none of them over these vias, so its
  DRC pass does not cover them either. The fix is a via whose M4 enclosure is
  three minimum widths tall, drawn by the slice's grid script, which needs the
  slice and the top to be routed and signed off again.
- The top's levels check failed in the whole r18 run, which overlapped the
  slice's second whole run and found no finished slice run. A run of that
  check alone afterwards (`--only levels`) passed.
- The placed total is 41% over the 216,000 cells of the statement of work,
  mostly the top (58,204 placed cells against its estimate of 16,000).
- The locked planned cell counts (slice 50,000, top 32,000) are twice the
  statement of work's estimates (25,000 and 16,000); noted only.

Known weaknesses, from the runs and from reading the design:

- Surviving mutants with the testbench of f899eb8 (sign-off runs of the
  function checks alone, after r18), all above the bars: at the slice one
  response direction constant and the L2 reply stop select; at the top an
  eject data bit of slice 3, the refused-miss list's entry 11, and slice 6's
  BIST done flag. The last was caught by the mbist run of the older
  testbench, and the mbist run repeated by hand with that mutant on shows
  slice 6 done as usual; the cause was not found. Each needs a better test.
  The whole r18 runs used the older testbench (slice 86.7% / 75%, top
  96.7% / 95%).
- Memory power and drop figures rest on the kit's typical-only memory views
  and are estimates; sign-off gives each tag memory 3.15 mW against the
  plan's 0.6 mW.

## RTL freeze

The RTL is frozen as of commit 90264ca. The first full pass to GDS called
for no further RTL change: its misses were in the scan stitching, the power
grid and the testbench. A later RTL change needs a reason from a report, a
review or a failing test. The measured figures of run r18 (commit f5a25b0)
are below. Cell counts and areas leave out taps, fill and decap cells, and
the top's leave out the slices.

| figure | slice | top |
|---|---|---|
| cells, synthesized / placed / routed | 28,353 / 30,830 / 32,009 | 45,672 / 58,204 / 63,598 |
| cell area, placed / routed | 4,734.7 / 4,840.1 um2 | 8,724.1 / 9,056.8 um2 |
| outline | 182.088 x 110.160 um (20,059 um2) | 1,582.416 x 142.560 um (225,589 um2) |

The slice's width is set from its area after scan insertion for 54%
utilization at 400 rows, and the die follows from eight slices with 10.008 um
channels, the north band, the south strip and the east region. The
specification's section on RTL freeze gives the derivation.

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
levels. A clean run took about 28 minutes on 7 threads.

`make` builds both levels to GDS and their views. After sign-off,
`make handoff` packs the hand-off into `build/handoff` (GDS, LEF, Liberty for
three corners, netlists, SPEF per extraction corner, resolved SDC per mode,
scan chains, sign-off configurations and the test-mode setup sequence,
`tests/sequence/ischia_tl15_test_setup.seq`) with a manifest and checksums,
as listed in the integration notes.
`make signoff` runs the whole sign-off of the slice and then of the top, and
then the project's own checks on the routed netlists: floorplan and chain
checks, SLVT share, the IR sum, the four-state reset run, scan shift, memory
BIST and the interconnect test played from the test-mode setup sequence,
the stuck link bit and a copy of the sequence with one wrong step, and flat
timing across the hierarchy. Each whole sign-off run took 60 to 110 minutes on 6 to 8
threads in r18. Other targets: `make hops`, `make images`, `make bench` (the
testbench in the simulator) and `make model`.

A timing ECO repairs the last setup or hold misses of a routed level without
a rebuild. `make slice-eco` or `make top-eco` writes `5_eco.odb` from
`5_route.odb`, with the margins `ECO_SETUP_MARGIN` (3 ps) and
`ECO_HOLD_MARGIN` (6 ps), and `make ECO=1` (or `SLICE_ECO=1`, `TOP_ECO=1`)
has the finish stage, the GDS and the views take that database. The ECO is
off by default.

The project needs the sign-off command `signoff` (installed in `/opt/signoff`),
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator, KLayout, and the team's synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. Only `SIGNOFF PASS` from
`signoff` counts as signed off.
