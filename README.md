# Ischia-TL15

Ischia-TL15 is the 128 KB shared texture L1.5 cache of one GPU shader cluster.
Eight address-interleaved slices, each a hardened partition with four
256 x 128 data macros and four 64 x 28 tag macros, sit on a folded
bidirectional ring with four client stops and an L2 stop. It is built in ASAP7
for 900 MHz at the SS corner (0.63 V, 100 C), and a 1.0 GHz grade of the same
RTL is built with `make GRADE=1ghz` (below).

![Routed top level: the eight slices under the north band](doc/images/ischia_tl15.png)

**Sign-off status.** Release 1.2 is commit 5af05e1, tagged v1.2. It holds
two grades of one RTL: the 900 MHz part, which is the statement of work's
design, and a 1.0 GHz grade (`make GRADE=1ghz`, section The 1.0 GHz grade).
Since release 1.1 (tag v1.1, run r22) both have the L2 stop's port change
(RTL freeze moved to 4febb02) and the top's designed clock trunk, the
default from now on (`TOP_TRUNK=1`). All four configurations are signed
off in whole runs with `--record` and in release runs at 5af05e1:

| configuration | layout | whole run with `--record` | release run at 5af05e1 |
|---|---|---|---|
| ischia_slice | r25 (r22's slice) | bf0bbfe: `SIGNOFF PASS`, 27 checks | `SIGNOFF PASS`, 28 checks |
| ischia_tl15 | r25 | b4d0b73: `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 30 checks |
| ischia_slice_1ghz | r26 | fa9a3c0: `SIGNOFF PASS`, 27 checks | `SIGNOFF PASS`, 28 checks |
| ischia_tl15_1ghz | r26 | c0eebb6: `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 30 checks |

The commits between each whole run and the release change no input of
the layout: in a clean clone at 5af05e1, with the build folder of those
runs, `make` and `make GRADE=1ghz` rebuilt nothing. The project's own
checks on the routed netlists passed for both grades at 5af05e1, and both
hand-offs were packed there from the release runs (section Release 1.2).
`signoff/pending` holds no row. Release 1.1 stays buildable from its own
commit ae2ffbe (tag v1.1), and `make TOP_TRUNK=0` builds the top with the
router's stock tree at later commits.

The table gives the statement of work's targets against the measured results.
Each figure names its run in `runs/runs.csv`. Run r25 is the 900 MHz build
of both levels described above; its whole sign-off runs recorded their
figures in `runs/signoff.csv`, and `runs/12-speed-grade-1-ghz.rst` and
`runs/13-top-clock-trunk.rst` record it with the trials that led to it. The
slice's layout is r22's, so its figures are r22's too.

| target | limit | measured | run |
|---|---|---|---|
| slice, routed setup / hold (sign-off, all modes and corners) | >= 0 | +19.6 ps (SS) / +4.3 ps (FF) | r25 sign-off (r22's layout) |
| top, routed setup / hold (sign-off, all modes and corners) | >= 0 | +99.0 ps (SS) / +5.6 ps (FF) | r25 sign-off |
| ring hops, flat across the hierarchy, routed | within the hop budget | all 24 meet in every mode; worst +208.5 ps setup (SS), +17.9 ps hold (FF); no register untimed | r25 flat timing |
| all-clients hit workload | >= 3.8 beats per cycle | 3.953 | r25 sign-off bench |
| hit latency, uncontended | <= 23 cycles | 21 | r25 sign-off bench |
| MSHR depth | 8 to 24, placed total nearest 216,000 cells | 8 | r10 |
| placed cells, eight slices and the top | about 216,000 | 236,540 (9.5% over; release 1.1 236,985) | r25 |
| die area (goal of the locked limits) | <= 225,600 um2 | 214,750 um2 | r25 sign-off |
| functional clock gates, overridden in test | full scan with gates | slice 73 gates, 73.7% of flops; top 83, 62.9% | r20 |
| workload power | (recorded) | slice 40.36 mW, top 342.8 mW | r25 sign-off |
| logic power, release 1.1 aim | 10% below release 1.0 (slice 5.09 mW, top 16.43 mW) | slice 5.55 mW (-1.9%), top 19.88 mW (+8.9%; release 1.1 18.42): missed | r25 sign-off |
| hold buffers, release 1.1 aim | slice <= 540, top <= 2,300 | slice 301, top 1,051 | r25, `make hold-buffers` |
| slice clock skew, release 1.1 aim | <= 25 ps (sign-off's figure) | 45.9 ps, registers alone 24.7 ps: missed | r25 sign-off (r22's layout) |
| SLVT share of instances | <= 32% per level | slice 11.68%, top 2.28% | r25, `make check-vt` |
| slice utilization | 54% | 54.4% floorplan, 55.6% placed, 56.2% after the tree | r22 |
| channels between slices | <= 12 um | 10.0 um | r22 |
| static IR drop, slice share | <= 0.4% | 0.265% VDD, 0.267% VSS | r22 sign-off |
| static IR drop, top share | <= 2.0% | 0.505% VDD, 0.516% VSS | r25 sign-off |
| static IR drop, sum at 1.25 times the workload | <= 3% | 0.96% VDD, 0.98% VSS | r25, `make check-ir-sum` |
| scan chains | 8 per level, within 5% | slice 820 to 821 flops, top 1,536 to 1,537 | r25 |
| scan flush through all 72 chains, routed netlists | pass | pass, 200 bits a chain | r25 |
| memory BIST of all 64 macros from the TAP, routed netlists | pass, and a macro fault reported | pass, played from the test-mode setup sequence, and a coupling fault in every macro raises every fail flag (11 s in r22); one in slice 5's data macro of way 2 raises that macro's flag alone | r25 |
| interconnect test of all 24 links from the TAP, routed netlists | pass, and a link fault caught | pass, 22,896 link bits, 24 links each with its own signature (115 s); the stuck bit through C0 is named, and only the links S1 to C0 and C0 to S0 fail (137 s in r22) | r25 |
| control outputs known after reset (four states) | all | 13 of 13 in 400 cycles, routed netlists | r25 |
| slice DRC / LVS | clean | 0 in the 44 of 216 windows drawn / pass | r25 sign-off |
| top DRC / LVS | clean | 0 in the 453 of 2,265 windows drawn / pass | r25 sign-off |
| coverage (lines, branches) | >= 90% | slice 99.2%, 99.4%; top 99.3%, 96.7% | r25 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% / 95%; top 96.7% / 80% | r25 sign-off |
| CI wall time, clean clone, 8 threads | about 20 minutes | 28.3 min (1,697 s) with coverage, the L2 stop's directed runs and the mutant 94 comparison: missed; 27.7 min (1,663 s) at 4d794c2, after release 1.2 | `.ci/run` at f5a29b2 and 4d794c2; landing CI of c0eebb6 26.1 min |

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
the sequence with one wrong step. For the 1.0 GHz grade: the grade's
constraints, configurations and make setting, the L2 port change with its
directed runs (`make l2-fill-link`, `l2-request-ready`,
`l2-fill-link-fails`), the designed clock trunk with its balance check
(`make clock-balance`, `clock-balance-fails`, `trunk-report`), both of
the grade's levels signed off with their own checks (section The 1.0 GHz
grade below), a bounded comparison of mutant 94 (`make mutant-94-compare`,
`-fails`), and release 1.2 with the hand-offs of both grades.

Open:

- The trunk's balance in the 1.0 GHz grade's layout: slice pins 12.3 ps
  apart against the 10 ps target (section The 1.0 GHz grade).
- Margins that r25 gave up against r22 at 900 MHz: the top's hold slack
  fell from +7.2 to +5.6 ps, on the scan input path from scan_in[5] to the
  first flop of chain 5 (`u_l2_stop.l2_fill_credit`), which the layout's
  hold repair leaves at its 6 ps margin on estimated wires; the worst
  functional end holds +8.1 ps. Flat timing's worst hold fell from +4.3 to
  +1.0 ps at FF, on a scan input path as well. The top's setup slack rose
  from +8.2 to +99.0 ps.
- Cost of the L2 port change and the trunk at the top (r25 against r22):
  logic power 18.42 to 19.88 mW (clock 3.77 to 4.59 mW, combinational
  7.82 to 8.49 mW), cell area 7,849 to 8,147 um2, and hold buffers at input
  ports 451 to 698: the fill port register lost its enable multiplexer, so
  its data inputs reach D pins directly and need hold cells at FF. The
  trunk's leaf trees use 754 BUFx12f (616 in SLVT) where the stock tree
  used 236; leaf trees of LVT cells or of smaller buffers missed the
  balance target (r24, two attempts).
- The trunk reaches the farthest slice pin in 306.5 ps at SS on sign-off's
  parasitics, 27 ps over the repeated-wire bound of 279 ps, and sign-off's
  clock skew figure at the top rose from 28.7 to 46.7 ps, since the tree
  builder's gated branches keep their own spread below the padded leaves.
  The balance targets hold at 900 MHz (slice pins within 9.1 ps, stops
  within 8.0 ps of their slices, r25, `make clock-balance` on sign-off's
  parasitics).

- Logic power, aimed 10% below release 1.0 at each level under the same
  workload, fell by 1.9% at the slice (5.66 to 5.55 mW) and rose by 0.9% at
  the top (18.26 to 18.42 mW) (r22 sign-off). Three attempts are recorded in `runs/11-hold-buffers-and-release-1-1.rst`:
  the hold buffers and the tree of this release, a looser clock slew aim,
  and the layout tool's power recovery. Most of the logic power is in
  registers that keep their hold multiplexers (the ring stop's link and
  eject registers, the slice's way state, the client stops' tag registers),
  in the repair's repeaters and in the top's clock tree; the hold buffers
  drew under 2% and standard-cell leakage 0.06 mW at the slice (its 1.09 mW
  of leakage is the memories'). Gating the way state by set and holding the
  link registers still on empty slots are RTL changes left for a later
  release.
- The slice's clock skew by sign-off's figure is 45.9 ps against the aim of
  25 ps (r21: 50.9 ps). The registers alone spread 24.7 ps (r21: 28.6 ps); the figure counts the eight
  chain-end lockup latches, which the clock tree stage clocks about 21 ps
  ahead of the earliest register so that they meet scan_out's budget (three
  attempts in the run record).
- Hold slack at sign-off fell from +7.5 to +4.3 ps at the slice and
  from +11.5 to +7.2 ps at the top, and the top's setup slack from +16.2
  to +8.2 ps: hold repair no longer pads ends that already meet its 6 ps
  margin, and the tree repair moved the L2 stop's fill registers, whose L2
  inputs now have +8.2 ps left. The slice's setup slack rose to +19.6 ps
  (all r22 sign-off).
  Flat timing across the hierarchy still meets in every mode.
- The placed total is 236,985 cells (release 1.0: 236,033, which release
  1.0's documents gave as 235,033, a sum 1,000 short; statement of
  work: about 216,000): the top, synthesized against the new slice view,
  placed 952 cells more. The routed total fell from 259,827 to 250,164.
- CI took 27.7 minutes (1,663 s) from a clean clone at 4d794c2 with an
  empty HOME on 8 threads ("1 passed, 0 failed"; parts ended after 1,584 s
  for the flow, 1,613 s for the slice and 1,663 s for the top), 28.3
  minutes at f5a29b2, and 26.1 minutes (1,568 s) in the landing run of
  c0eebb6, against the statement of work's 20 (release
  1.1: 33.7 minutes at ae2ffbe; release 1.0: 40 minutes without coverage).
  At f5a29b2 its three parts ended after 1,610 s (flow), 1,643 s (top
  functions) and 1,697 s (slice functions). The parts are balanced in both
  runs, so moving cores between them cannot reach 20 minutes: the work
  itself is too large for 8 threads. Most of it is the mutant runs, which repeat the
  testbench's runs for every mutant; those take 68 s (slice) and 56 s
  (top) together in that run, against sign-off's guide of 40 s, and the
  testbench is held fixed in this release.
- The ring stop's eject registers and link registers, and seven smaller
  banks of 8 to 160 flops, keep their hold multiplexers: their enables come
  from the ring inputs, a reset or a late decode (the specification's section
  on clock gates lists them with the reasons).
- The locked planned cell counts (slice 50,000, top 32,000) are twice the
  statement of work's estimates (25,000 and 16,000); noted only.

Known weaknesses, from the runs and from reading the design:

- Surviving mutants of the r21 whole runs (both levels over the bars; the same eight survivors in r22). At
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
  fill (108, gone in r25, where the L2 port change made that register load
  every cycle). r25's top run has the same survivors apart from 108, with
  16 of 20 control mutants caught. These were traced by reading the RTL and the specification,
  not proved, apart from mutant 94 (`rtl/cfg_node.sv` line 204,
  `reply_load` held at 1). The bridge's register-ring side changes its
  reply only when the core acknowledges a request, so the reply register
  that loads every cycle holds the same value whenever the node reads it.
  `make mutant-94-compare` compares the node with the bridge's ring side
  against the same pair with the mutant, from reset and with `test_mode`
  held low, and finds no difference on any of their 22 outputs in the 77
  cycles after reset (bounded model check, 76 s);
  `make mutant-94-compare-fails` shows it finding the gate held shut, which
  sign-off's run catches too. The comparison's boundary is the node and
  the bridge's ring side: at the node's own ports, with the reply inputs
  free, the mutant differs within 8 cycles (a trial that is not
  committed), and raising `test_mode` while a reply waits would show it
  (reasoned, not run; the interface defines `test_mode` as static). The mshr run's new check catches
  mutant 100 by hand in both simulators (2 of its 70 delay pairs), but not
  in sign-off's mutant run: the mutant misbehaves only while entry 12 holds
  a value it was never written, and those flops have no reset.
- The top's input ports still need hold cells (698 in r25; output ports
  7, against 610 in r22): the top's registers sit about 487 ps down the
  trunk and leaf trees at SS (579 ps in r22), and the 5% derates on that
  latency are not credited between a port budget's reference register and
  a port's own register. The fill port register's data inputs reach D pins
  directly since the L2 port change, which added most of the new ones.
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

## The 1.0 GHz grade

A second grade of the same RTL runs core_clk at 1.000 ns (`make
GRADE=1ghz`, built in `build/1ghz`; sign-off configurations
`ischia_slice_1ghz` and `ischia_tl15_1ghz`, whose locked limits differ from
the 900 MHz ones only in the period and the memories' power). The
specification's section Speed grade of 1.0 GHz gives the hop split by kind
of hop and the ports' budgets; `runs/12-speed-grade-1-ghz.rst` records the
baseline (r23), the grade's slice and top (r26), and
`runs/13-top-clock-trunk.rst` the trunk (r24).

Both levels of the grade are signed off in whole runs with `--record`:
`make signoff-slice GRADE=1ghz` at commit fa9a3c0 ended in `SIGNOFF PASS`
(27 checks passed) and `make signoff-top GRADE=1ghz` at c0eebb6 in
`SIGNOFF PASS` (29 passed), both on the layouts of run r26, and the
grade's own checks all passed (`make -k signoff-checks GRADE=1ghz`). The
table compares the 900 MHz part with the grade, each figure with its run
and commit.

| figure | 900 MHz | run, commit | 1.0 GHz | run, commit |
|---|---|---|---|---|
| core_clk period (func, capture, mbist, extest) | 1.111 ns | | 1.000 ns | |
| slice ring port budgets, out / in | 250 / 350 ps | | 180 / 330 ps | |
| slice setup / hold, sign-off | +19.6 / +4.3 ps | r25 whole run, bf0bbfe | +17.3 / +5.0 ps | r26 whole run, fa9a3c0 |
| top setup / hold, sign-off | +99.0 / +5.6 ps | r25 whole run, b4d0b73 | +32.4 / +8.1 ps | r26 whole run, c0eebb6 |
| flat timing, setup / hold | +105.3 / +1.0 ps | r25, b4d0b73 | +32.4 / +3.5 ps | r26, 5af05e1 |
| ring hops, worst setup / hold (24 met) | +208.5 / +17.9 ps | r25, b4d0b73 | +136.4 / +16.4 ps | r26, 5af05e1 |
| clock latency, slice / top (SS) | 186.5 / 487.1 ps | r25, bf0bbfe / b4d0b73 | 185.8 / 482.3 ps | r26, fa9a3c0 / c0eebb6 |
| clock skew, slice / top (sign-off) | 45.9 / 46.7 ps | r25, bf0bbfe / b4d0b73 | 51.6 / 56.5 ps | r26, fa9a3c0 / c0eebb6 |
| trunk: slice pin spread / stops against their slices | 9.1 ps / within 8.0 ps | r25, `make clock-balance`, b4d0b73 | 12.3 ps (missed) / within 9.3 ps | r26, `make clock-balance`, c0eebb6 |
| SLVT share, slice / top | 11.68% / 2.28% | r25, bf0bbfe / b4d0b73 | 16.15% / 4.32% | r26, fa9a3c0 / c0eebb6 |
| placed cells, slice / top / total | 23,942 / 45,004 / 236,540 | r25, bf0bbfe / b4d0b73 | 23,868 / 45,447 / 236,391 | r26, fa9a3c0 / c0eebb6 |
| hold buffers, slice / top | 301 / 1,051 | r25, bf0bbfe / b4d0b73 | 457 / 891 | r26, fa9a3c0 / c0eebb6 |
| die area | 214,750 um2 | r25, bf0bbfe / b4d0b73 | 214,750 um2 (the same floorplan) | r26, fa9a3c0 / c0eebb6 |
| scan chains, slice / top | 820 to 821 / 1,536 to 1,537 | r25, bf0bbfe / b4d0b73 | 820 to 821 / 1,536 to 1,537 | r26, fa9a3c0 / c0eebb6 |
| throughput, hit latency | 3.953 beats per cycle, 21 cycles | r25 bench, bf0bbfe | 3.953 beats per cycle, 21 cycles (the same RTL, counted in cycles) | r26 sign-off bench |
| slice workload power, slice drop | 40.36 mW, 0.267% | r25, bf0bbfe / b4d0b73 | 45.58 mW, 0.296% | r26 whole run, fa9a3c0 |
| top workload power, top drop | 342.8 mW, 0.516% | r25, bf0bbfe / b4d0b73 | 385.5 mW, 0.583% | r26 whole run, c0eebb6 |
| logic power (clock + sequential + combinational), slice / top | 5.55 / 19.88 mW | r25, bf0bbfe / b4d0b73 | 6.96 / 20.91 mW | r26, fa9a3c0 / c0eebb6 |
| IR sum at 1.25 times the workload, VDD / VSS | 0.96 / 0.98% | r25, bf0bbfe / b4d0b73 | 1.07 / 1.10% | r26, `make check-ir-sum GRADE=1ghz` |
| routed BIST, interconnect test, scan flush, four-state reset | pass | r25, bf0bbfe / b4d0b73 | pass | r26, `make -k signoff-checks GRADE=1ghz` |

Where a cell gives two commits, they are the slice's and the top's whole runs. Power is that of each whole sign-off run under the all-clients hit
workload. The top's figure holds the eight slices at their whole power, so
the memories are counted within it; its logic power counts the top's own
cells. The grade's power by component is in the run record (section 5 of
`runs/12-speed-grade-1-ghz.rst`).

Open in the grade:

- The trunk's slice pins spread 12.3 ps in the grade's layout against the
  10 ps target (the stops are within 9.3 ps of their slices), where the
  900 MHz layout reached 9.1 ps. Two attempts: the trunk as built, and a
  study that found the cause (one detour of the root net's west branch
  over the M6 straps, and extraction that puts a long M6 wire's coupling
  at its far end) and trimmed the early pair's buffers to LVT, which gave
  6.9 ps on an own SS extraction and cut the top's hold at output ports to
  +2.8 ps. The trim needs a new routed top and its whole run, so it is not
  in release 1.2 (`runs/13-top-clock-trunk.rst`, section 5).

## Release 1.2

Release 1.2 is commit 5af05e1, tagged v1.2. It adds the 1.0 GHz grade and
replaces the top's stock clock tree with the designed trunk in both grades,
with the testbench unchanged. The whole runs with `--record` were made at
the commits in the status table above; no input of either grade's layout
changed after them. The GDS writer stopped writing dates at 21c91f5, after
those runs, so each GDS was streamed once more from the same routed
database: the 900 MHz slice's came out identical to the file its whole run
read by KLayout's comparison, and the release runs read the new files. In a
clean clone at 5af05e1 with that build folder, `make` and `make GRADE=1ghz`
rebuilt nothing, and `make signoff-release SIGNOFF_JOBS=8` and `make
signoff-release GRADE=1ghz SIGNOFF_JOBS=8`, side by side, ran `signoff run
--release` on all four configurations:

| configuration | verdict | checks | record compared | time, 8 cores beside the other grade |
|---|---|---|---|---|
| ischia_slice | `SIGNOFF PASS` | 28 passed | 23 of 23 figures within bounds | 52 min |
| ischia_tl15 | `SIGNOFF PASS` | 30 passed | 24 of 24 figures within bounds | 106 min |
| ischia_slice_1ghz | `SIGNOFF PASS` | 28 passed | 23 of 23 figures within bounds | 53 min |
| ischia_tl15_1ghz | `SIGNOFF PASS` | 30 passed | 24 of 24 figures within bounds | 106 min |

`make -k signoff-checks` and `make -k signoff-checks GRADE=1ghz` then
passed in the same clone, on the release runs' output. `make handoff
HANDOFF_RUN=r25` and `make handoff GRADE=1ghz HANDOFF_RUN=r26` packed the
two hand-offs there (MANIFEST at 5af05e1; the integration notes list each
file).

The table compares release 1.1 with release 1.2, each figure with its run
and commit.

| figure | release 1.1 (900 MHz) | run, commit | release 1.2, 900 MHz | run, commit | release 1.2, 1.0 GHz | run, commit |
|---|---|---|---|---|---|---|
| core_clk period | 1.111 ns | | 1.111 ns | | 1.000 ns | |
| slice setup / hold | +19.6 / +4.3 ps | r22, 8c672b3 | +19.6 / +4.3 ps | r25, bf0bbfe | +17.3 / +5.0 ps | r26, fa9a3c0 |
| top setup / hold | +8.2 / +7.2 ps | r22, 8c672b3 | +99.0 / +5.6 ps | r25, b4d0b73 | +32.4 / +8.1 ps | r26, c0eebb6 |
| flat timing, setup / hold | +22.9 / +4.3 ps | r22, 8c672b3 | +105.3 / +1.0 ps | r25, b4d0b73 | +32.4 / +3.5 ps | r26, 5af05e1 |
| worst hop, setup / hold (24 met) | +145.6 / +17.2 ps | r22, 8c672b3 | +208.5 / +17.9 ps | r25, b4d0b73 | +136.4 / +16.4 ps | r26, 5af05e1 |
| top clock latency / skew (sign-off) | 578.9 / 28.7 ps | r22, 8c672b3 | 487.1 / 46.7 ps | r25, bf0bbfe / b4d0b73 | 482.3 / 56.5 ps | r26, fa9a3c0 / c0eebb6 |
| trunk: slice pins / stops against slices | stock tree: 20.4 ps / +5.7 to +9.9 ps | r22, 8c672b3 | 9.1 ps / within 8.0 ps | r25, bf0bbfe / b4d0b73 | 12.3 ps (missed) / within 9.3 ps | r26, fa9a3c0 / c0eebb6 |
| workload power, slice / top | 40.36 / 341.3 mW | r22, 8c672b3 | 40.36 / 342.8 mW | r25, bf0bbfe / b4d0b73 | 45.58 / 385.5 mW | r26, fa9a3c0 / c0eebb6 |
| logic power, slice / top | 5.55 / 18.42 mW | r22, 8c672b3 | 5.55 / 19.88 mW | r25, bf0bbfe / b4d0b73 | 6.96 / 20.91 mW | r26, fa9a3c0 / c0eebb6 |
| top clock power (sign-off) | 3.77 mW | r22, 8c672b3 | 4.59 mW | r25, bf0bbfe / b4d0b73 | 4.84 mW | r26, fa9a3c0 / c0eebb6 |
| hold buffers, slice / top | 301 / 1,540 | r22, 8c672b3 | 301 / 1,051 | r25, bf0bbfe / b4d0b73 | 457 / 891 | r26, fa9a3c0 / c0eebb6 |
| SLVT share, slice / top | 11.68% / 1.76% | r22, 8c672b3 | 11.68% / 2.28% | r25, bf0bbfe / b4d0b73 | 16.15% / 4.32% | r26, fa9a3c0 / c0eebb6 |
| placed cells, total | 236,985 | r22, 8c672b3 | 236,540 | r25, bf0bbfe / b4d0b73 | 236,391 | r26, fa9a3c0 / c0eebb6 |
| IR sum at 1.25 times the workload, VDD / VSS | 0.95 / 0.98% | r22, 8c672b3 | 0.96 / 0.98% | r25, bf0bbfe / b4d0b73 | 1.07 / 1.10% | r26, fa9a3c0 / c0eebb6 |
| throughput, hit latency | 3.953 beats per cycle, 21 cycles | r22, 8c672b3 | the same | r25, bf0bbfe / b4d0b73 | the same | r26, fa9a3c0 / c0eebb6 |
| die area | 214,750 um2 | r22, 8c672b3 | 214,750 um2 | r25, bf0bbfe / b4d0b73 | 214,750 um2 | r26, fa9a3c0 / c0eebb6 |

## Release 1.1

Release 1.1 is commit ae2ffbe, tagged v1.1. It recovers hold buffers,
clock skew and power from release 1.0 with the same RTL, testbench and
floorplans. Its layout is run r22, built by `make` in a clean clone at
8c672b3 from an empty build folder; `make signoff` there ran both whole
runs with `--record` and the own checks, all passing. No input of the
layout changed after 8c672b3: the same clone moved to ae2ffbe, where `make`
rebuilt nothing, and `make signoff-release SIGNOFF_JOBS=14` ran `signoff
run --release` on both levels:

| level | verdict | checks | record compared | time, 14 cores |
|---|---|---|---|---|
| ischia_slice | `SIGNOFF PASS` | 28 passed | 23 of 23 figures within bounds | 31 min |
| ischia_tl15 | `SIGNOFF PASS` | 30 passed | 24 of 24 figures within bounds | 72 min |

`make handoff HANDOFF_RUN=r22` then packed the hand-off from the release
runs' output (its MANIFEST names commit ae2ffbe and run r22; the
integration notes list each file). In the same session, `make LEAN_HOLD=0`
in a clean clone at ae2ffbe gave release 1.0's figures after placement,
after the tree and at the end, at both levels.

Release 1.0 against release 1.1, each figure from the sign-off run or the
make target named (power under the all-clients hit workload at TT; logic
power is clock, sequential and combinational power, the logic's leakage
included; memory power is sign-off's, which counts each memory about twice,
and at the top it is the eight slice copies at their slice run's whole
power):

Release 1.0's figures come from run r21 (whole runs at 70d4f9a, release
commit 294112f), release 1.1's from run r22 (whole runs at 8c672b3).

| figure | release 1.0 (r21) | release 1.1 (r22) | source |
|---|---|---|---|
| sign-off, whole runs | slice PASS, 27 checks; top PASS, 29 | slice PASS, 27 checks; top PASS, 29 | sign-off, `--record` |
| setup slack, slice / top (SS) | +17.8 / +16.2 ps | +19.6 / +8.2 ps | sign-off |
| hold slack, slice / top (FF) | +7.5 / +11.5 ps | +4.3 / +7.2 ps | sign-off |
| flat timing across the hierarchy, setup / hold | +27.1 / +7.5 ps (r20, whose cells and wires r21 kept) | +22.9 / +4.3 ps | `make flat-timing` (routed) |
| worst ring hop, setup / hold, flat | +125.5 / +28.0 ps | +145.6 / +17.2 ps | `make flat-timing` (routed) |
| hold buffers, slice / top | 1,081 / 4,606 | 301 / 1,540 | `make hold-buffers` |
| clock skew, slice / top | 50.9 / 36.1 ps | 45.9 / 28.7 ps | sign-off |
| slice registers' spread, lockups left out (SS) | 28.6 ps | 24.7 ps | sign-off's sink list |
| clock insertion delay, slice / top (SS) | 189 / 543 ps | 186.5 / 578.9 ps | sign-off |
| placed cells, slice / top / total | 23,942 / 44,497 / 236,033 | 23,942 / 45,449 / 236,985 | flow, placement |
| routed cells, slice / top / total | 26,115 / 50,907 / 259,827 | 25,226 / 48,356 / 250,164 | sign-off |
| cell area, slice / top | 4,426.8 / 8,079 um2 | 4,345.8 / 7,849.0 um2 | sign-off |
| logic power, slice (clock, sequential, combinational) | 5.66 mW (1.25, 2.36, 2.05) | 5.55 mW (1.25, 2.38, 1.93), -1.9% | sign-off power |
| logic power, top (clock, sequential, combinational) | 18.26 mW (3.70, 6.79, 7.77) | 18.42 mW (3.77, 6.82, 7.82), +0.9% | sign-off power |
| leakage, slice / top (memories' included) | 1.09 / 0.02 mW | 1.09 / 0.02 mW | sign-off power |
| memory power, slice / top (the eight slices) | 34.81 / 323.74 mW | 34.81 / 322.87 mW | sign-off power |
| whole power, slice / top | 40.47 / 342.0 mW | 40.36 / 341.3 mW | sign-off power |
| SLVT share, slice / top | 11.84% / 0.55% | 11.68% / 1.76% | `make check-vt` |
| static drop, slice (VDD / VSS) | 0.265 / 0.267% | 0.265 / 0.267% | sign-off |
| static drop, top (VDD / VSS) | 0.495 / 0.517% | 0.494 / 0.516% | sign-off |
| wire length, slice / top | 262,370 / 1,159,010 um | 260,702 / 1,153,141 um | sign-off |
| coverage, slice / top (lines, branches) | 99.2, 99.4% / 99.3, 96.5% | 99.2, 99.4% / 99.3, 96.5% | sign-off |
| mutants caught, slice / top (all, control) | 96.7, 95% / 96.7, 75% | 96.7, 95% / 96.7, 75% | sign-off |
| CI wall time, clean clone, 8 threads | 40 min (744127a), no coverage | 33.7 min with coverage (ae2ffbe) | `.ci/run` |

What changed, with `LEAN_HOLD=1` (the default): hold repair pads only the
ends that miss its margin, and may use the kit's HB delay cells; the layout
reads the memories' views marked as macros, so that the port budgets count
from the same register as sign-off's; the slice's clock gates whose banks
arrive late get stronger gate cells; and the tree is evened out after the
clock tree stage's edits. CI runs coverage too, and its three parts side
by side.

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

The commits after 294112f up to 744127a change only the README, the run
records and the documents. `make handoff HANDOFF_RUN=r21` packed the hand-off from the
release runs' output (the integration notes list each file).

## RTL freeze

The RTL is frozen as of commit 4febb02. The freeze of the first full pass
(90264ca) was lifted for the functional clock gates, which the statement of
work asks for under full scan and the design lacked, and the freeze at
8b14c73 for the L2 stop's port change of the 1.0 GHz grade (run r23 missed
at the L2 port by 102.8 ps; the change is reviewed in the design review,
section Review of the L2 port change). A later RTL change needs a reason
from a report, a review or a failing test. The figures below are r20's,
before the L2 port change, which added 209 cells to the L2 stop in a
synthesis of that stop alone. The measured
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

The test command is `make ci`, which CI runs through `.ci/run`. It runs
three parts side by side, each printed whole when it ends. The flow part
synthesizes the slice and takes it through placement, checks the floorplan
and the scan chains against their targets, simulates a scan flush through
every chain, proves the placed slice equal to its RTL, shows each own check
failing on a bad input, and runs the sign-off command's early constraint
checks on both levels (which needs the slice's views and the top's
netlist). The other two parts run the sign-off command's lock, design,
bench, coverage and mutant checks, one level each. The flow keeps 8 threads
and runs one step at a time; the sign-off runs use 2 cores for the slice, 4
for the top and 2 for the early checks. A run from a clean clone at
4d794c2 with an empty HOME took 1,663 s (parts 1,584, 1,613 and 1,663 s),
alone on the machine. One at
f5a29b2 took 1,697 s (`make ci`; the parts ended after
1,610 s for the flow, 1,643 s for the top and 1,697 s for the slice), with
a sign-off run of the grade's slice on 7 cores beside it; at ae2ffbe it
took 2,022 s.

`make` builds both levels to GDS and their views, and `make GRADE=1ghz`
builds the 1.0 GHz grade in `build/1ghz`; the build, sign-off, own-check
and hand-off targets below take `GRADE=1ghz` the same way (`make signoff
GRADE=1ghz` runs the grade's configurations, `make handoff GRADE=1ghz`
packs its hand-off). After sign-off,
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
mode. Each of these runs alone as a make target of the same name. In r22
the slice's whole run took 32 minutes and the top's 72, on 14 cores; the
grade's top took 68 minutes on 12 (r26). The GDS files carry no dates, so
streaming the same layout again gives the same bytes, and make streams a
level again only when the content of its inputs changes. After
a recorded `make signoff`, `make signoff-release` runs `signoff run
--release` on the slice and then the top: the release bars, with nothing
open and every figure compared with `runs/signoff.csv`. `SIGNOFF_JOBS`
sets the cores of a sign-off run.

Other targets: `make bench` (the testbench's twelve runs in the simulator),
`make model` (the Murphi models; needs `rumur`), `make hops`, `make images`
(the pictures above and the density maps of the run records),
`make cells-by-unit`, `make hold-buffers` (hold buffers of each routed level
by the path they serve), `make clock-balance` and `make trunk-report` (the
top's trunk on a sign-off run's SS parasitics: the balance targets, and the
arrivals buffer by buffer), `make mode-sdc` (constraints resolved by mode), and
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
