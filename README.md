# Ischia-TL15

Ischia-TL15 is the 128 KB shared texture L1.5 cache of one GPU shader cluster.
Eight address-interleaved slices, each a hardened partition with four
256 x 128 data macros and four 64 x 28 tag macros, sit on a folded
bidirectional ring with four client stops and an L2 stop. It is built in ASAP7
for 900 MHz at the SS corner (0.63 V, 100 C), and a 1.0 GHz grade of the same
RTL is built with `make GRADE=1ghz` (below).

![Routed top level: the eight slices under the north band](doc/images/ischia_tl15.png)

**Sign-off status.** Release 1.3 is commit 1acbde7, tagged v1.3. It mends
two defects of release 1.2's RTL: a miss starved behind a stream of hits to
the way it needs, and cfg_rst_n's fall reaching the configuration node's
frame decode beside its synchronizer (section Release 1.3). Both grades
were laid out again from the new RTL (RTL freeze d0b306d): run r27 is the
900 MHz part, the statement of work's design, and r28 the 1.0 GHz grade
(`make GRADE=1ghz`, section The 1.0 GHz grade). All four configurations
are signed off in whole runs with `--record` and in release runs:

| configuration | layout | whole run with `--record` | release run |
|---|---|---|---|
| ischia_slice | r27 | d0b306d: `SIGNOFF PASS`, 27 checks | 303667b: `SIGNOFF PASS`, 28 checks |
| ischia_tl15 | r27 | bc2b07c: `SIGNOFF PASS`, 29 checks | 1acbde7: `SIGNOFF PASS`, 30 checks |
| ischia_slice_1ghz | r28 | d0b306d: `SIGNOFF PASS`, 27 checks | 303667b: `SIGNOFF PASS`, 28 checks |
| ischia_tl15_1ghz | r28 | af62719: `SIGNOFF PASS`, 29 checks | 1acbde7: `SIGNOFF PASS`, 30 checks |

No input of either grade's layout changed after the commit of its whole
run: in clean clones with the build folder of those runs, `make` and `make
GRADE=1ghz` rebuilt nothing. The project's own checks on the routed
netlists passed for both grades, and both hand-offs were packed at the
release commit (section Release 1.3). `signoff/pending` holds no row.
Releases 1.2 and 1.1 stay buildable from their own commits (tags v1.2 and
v1.1).

The table gives the statement of work's targets against the measured results
of the 900 MHz part. Each figure names its run in `runs/runs.csv`. Run r27's
whole sign-off runs recorded their figures in `runs/signoff.csv`, and
`runs/14-starved-miss-and-ring-reset.rst` records the defects, the checks
and the layouts.

| target | limit | measured | run |
|---|---|---|---|
| slice, routed setup / hold (sign-off, all modes and corners) | >= 0 | +14.4 ps (SS) / +5.9 ps (FF) | r27 sign-off |
| top, routed setup / hold (sign-off, all modes and corners) | >= 0 | +68.8 ps (SS) / +13.1 ps (FF) | r27 sign-off |
| ring hops, flat across the hierarchy, routed | within the hop budget | all 24 meet in every mode; worst +118.6 ps setup (SS), +26.6 ps hold (FF); no register untimed | r27 flat timing |
| all-clients hit workload | >= 3.8 beats per cycle | 3.953 | r27 sign-off bench |
| hit latency, uncontended | <= 23 cycles | 21 | r27 sign-off bench |
| a miss behind a stream of hits to its ways | served while the hits go on | L2 request within 64 cycles, last beat within 100 (bound 150 / 200) | r27 sign-off bench (starve run) |
| MSHR depth | 8 to 24, placed total nearest 216,000 cells | 8 | r10 |
| placed cells, eight slices and the top | about 216,000 | 235,413 placed (9.0% over), 251,193 routed | r27 |
| die area (goal of the locked limits) | <= 225,600 um2 | 214,750 um2 | r27 sign-off |
| functional clock gates, overridden in test | full scan with gates | slice 73 gates, 73.7% of flops; top 83, 62.9% | r20 |
| workload power | (recorded) | slice 40.32 mW, top 342.85 mW | r27 sign-off |
| logic power, release 1.1 aim | 10% below release 1.0 (slice 5.09 mW, top 16.43 mW) | slice 5.51 mW (-2.6%), top 20.32 mW: missed | r27 sign-off |
| hold buffers, release 1.1 aim | slice <= 540, top <= 2,300 | slice 257, top 1,183 | r27, `make hold-buffers` |
| slice clock skew, release 1.1 aim | <= 25 ps (sign-off's figure) | 33.7 ps: missed | r27 sign-off |
| SLVT share of instances | <= 32% per level | slice 13.72%, top 2.21% | r27, `make check-vt` |
| slice utilization | 54% | 54.4% floorplan, 55.5% placed, 56.1% after the tree | r27 |
| channels between slices | <= 12 um | 10.0 um | r22 (floorplan unchanged) |
| static IR drop, slice share | <= 0.4% | 0.267% | r27 sign-off |
| static IR drop, top share | <= 2.0% | 0.509% VDD, 0.516% VSS | r27 sign-off |
| static IR drop, sum at 1.25 times the workload | <= 3% | 0.97% VDD, 0.98% VSS | r27, `make check-ir-sum` |
| scan chains | 8 per level, within 5% | slice 820 to 821 flops, top 1,536 to 1,537 | r27 |
| scan flush through all 72 chains, routed netlists | pass | pass, 200 bits a chain | r27 |
| memory BIST of all 64 macros from the TAP, routed netlists | pass, and a macro fault reported | pass, played from the test-mode setup sequence; a coupling fault in slice 5's data macro of way 2 raises that macro's flag alone | r27 |
| interconnect test of all 24 links from the TAP, routed netlists | pass, and a link fault caught | pass, 22,896 link bits, each link with its own signature; the stuck bit through C0 fails only the links S1 to C0 and C0 to S0 | r27 |
| control outputs known after reset (four states) | all | 13 of 13 in 400 cycles, routed netlists | r27 |
| cfg_rst_n's fall reaches only the node's synchronizer | (crossing check, stands in) | pass; release 1.2's node refused with nine loads | `make check-reset-assertion`, `-fails` |
| slice DRC / LVS | clean | 0 / pass | r27 sign-off |
| top DRC / LVS | clean | 0 / pass | r27 sign-off |
| coverage (lines, branches) | >= 90% | slice 99.2%, 99.4%; top 99.3%, 96.7% | r27 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | slice 100% / 90%; top 96.7% / 80% | r27 sign-off |
| CI wall time, clean clone, 8 threads | about 20 minutes | 58.7 min (3,521 s) at 1acbde7 with two sign-off runs of 7 cores beside it: missed; 27.7 min (1,663 s) alone at 4d794c2 (release 1.2) | `.ci/run` |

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
`-fails`), and release 1.2 with the hand-offs of both grades. For release
1.3: the slice's hold of hits for the oldest refused miss and its kept
needs, with the testbench's hit-stream cases and the pipeline model's
rules and variants; the configuration node's frame decode behind its reset
synchronizer, with `make check-reset-assertion` (and `-fails`) in place of
sign-off's crossing check for that pin; both grades laid out again, with the
top's timing ECO on by default; and release 1.3 with the hand-offs of both
grades.

Open:

- The 900 MHz trunk's balance on sign-off's parasitics (r27, `make
  clock-balance` with the whole run's SS parasitics): the slice pins lie
  between 292.6 and 303.6 ps, 11.0 ps apart against the 10 ps target, and
  client 0's ring registers 10.0 ps ahead of their slices, at the 10 ps
  limit and refused by the check. On the layout's own extraction the same
  trunk gives 4.3 ps and 8.1 ps. One attempt: the layout as built, after the
  leaves' new padding. Release 1.2 met the targets at 900 MHz and missed
  them in the grade, where a study traced the gap to sign-off's extraction
  lumping a long M6 wire's coupling at its far end
  (`runs/13-top-clock-trunk.rst`, section 5); a trim of the taps needs a new
  routed top and its whole run, which this release did not make.
- The top's hold at input ports leans on the trunk's balance between a port
  budget's reference register and the port's own register: sign-off's
  extraction reads it up to 9 ps worse than the layout's own, and flat
  timing across the hierarchy about 5 ps worse again. The top therefore
  ends in the timing ECO with a 16 ps hold margin in both grades, which
  adds hold buffers at the input ports (699 at the 900 MHz top, 665 in the grade, `make hold-buffers`); the worst hold is
  +13.1 ps at sign-off and +6.0 ps flat at 900 MHz.
- The trunk reaches the farthest slice pin in 296.1 ps at SS on
  sign-off's parasitics, over the repeated-wire bound of 279 ps (r27,
  `make clock-balance`); sign-off's clock skew figure at the top is
  51.7 ps, since the tree builder's gated branches keep their own
  spread below the padded leaves.
- Logic power, aimed 10% below release 1.0 at each level under the same
  workload (slice 5.66 mW, top 18.26 mW in r21), is 5.51 mW at the slice
  (-2.6%) and 20.32 mW at the top in r27. Three attempts are recorded
  in `runs/11-hold-buffers-and-release-1-1.rst`; the trunk, the L2 port
  change and the port hold buffers have added to the top's since. Gating
  the way state by set and holding the link registers still on empty slots
  are RTL changes left for a later release.
- The slice's clock skew by sign-off's figure is 33.7 ps in r27 against the
  aim of 25 ps (release 1.1: 45.9 ps); the figure counts the eight
  chain-end lockup latches, which the clock tree stage clocks ahead of the
  earliest register so that they meet scan_out's budget (three attempts in
  `runs/11-hold-buffers-and-release-1-1.rst`).
- The placed total is 235,413 cells in r27 (statement of work: about
  216,000), for the reasons given in the specification's sections MSHR
  depth and Cells by unit.
- CI passed ("1 passed, 0 failed") from a clean clone at 1acbde7 with an
  empty HOME on 8 threads in 58.7 minutes (3,521 s; parts 3,014 s for the
  flow, 3,365 s for the slice and 3,521 s for the top), run at lower priority
  beside the two tops' release runs, so the figure is not that of an idle
  machine. Alone, release 1.2's took 27.7 minutes at 4d794c2; either way it
  misses the statement of work's 20 minutes. Most of it is the mutant runs,
  which repeat the testbench's runs for every mutant, and the starve run now
  has about four times release 1.2's cycles. An earlier rehearsal at bc2b07c
  failed in the flow part, on the mutant 94 comparison's line number, which
  1acbde7 mends.
- The ring stop's eject registers and link registers, and seven smaller
  banks of 8 to 160 flops, keep their hold multiplexers: their enables come
  from the ring inputs, a reset or a late decode (the specification's section
  on clock gates lists them with the reasons).
- The locked planned cell counts (slice 50,000, top 32,000) are twice the
  statement of work's estimates (25,000 and 16,000); noted only.

Known weaknesses, from the runs and from reading the design:

- Sign-off's crossing check takes cfg_rst_n's assertion on its reason alone
  (scheme other): under the reset scheme it fails on the mended node as on
  release 1.2's, because the pin also releases the node. `make
  check-reset-assertion` stands in. It proves by constant propagation on the
  top's RTL that, with the synchronizer's last stage held at 1, the pin
  reaches only its first stage. It does not look at the routed netlist,
  inside the slices, or at glitches and metastability.
- The kept needs of the refused-miss list (d0b306d) came from reasoning
  about an unbounded wait, which no run has shown. The starve run's last
  case shows what they guard: with needs replaced (release 1.3's slice
  before d0b306d, and sign-off's mutant 99 of r27) four or five misses of
  other sets reach the L2 ahead of the oldest refused miss on each slice.
  A directed exploration outside the bench (MSHR file kept full by misses
  to other sets, hits to the oldest miss's only way) gave worst waits of
  1,871 cycles with needs replaced and 827 with needs kept, every miss
  served. The pipeline model shows the way lost to hits with two ways
  (variant pipe_replace_needs); the entry lost to another set's miss needs
  several sets, which the model leaves out.
- Holding hits costs hit throughput in the oldest miss's set while it
  waits: in a scratch run outside the bench with the MSHR file full, hits
  to that set went on at 0.763 beats per cycle instead of 1.0 for 1,000
  cycles, before the needs were kept; kept needs hold them for the whole
  wait for an entry (reasoned, not run). The all-clients hit workload has no
  misses and is not affected.
- A listed miss that is not the oldest leaves the list when it is requeued
  for a closed or stale entry (rows 3 and 4) and joins again at the tail if
  it is refused later, so the specification's "cannot starve" holds while
  it stays listed. Each such turn needs another request for the same line
  (reasoned, not run).

- Surviving mutants of r27's and r28's whole runs (both levels over the
  bars). At the slice: the reset term of one ring stop inject entry's gate
  enable held low (mutant 106; 105 in r21), whose entry is always written
  before it is read as a valid flit, and the kept entry need of a listed
  miss held at 0 (99), which the starve run's last case has caught since
  (f7e60dd, not yet in a sign-off run's mutant draw); a response direction
  constant (10) was judged equivalent. At the top: slice 3's eject data bit
  92 of the counter-clockwise direction, which carries no fill or
  configuration access to that slice (27); slice 3's wrapper instruction
  select without its wrapper reset, already 0 when the reset ends (92); the
  configuration node's reply register with its gate held open (94); request
  queue entry 9 of slice 1 taking the refused miss, which needs 14 queued
  requests where credits and the lookup stages allow 13 (97); and the
  refused-miss list's entry 11 (100), the same as in release 1.2, with 16 of
  20 control mutants caught. These were traced by reading the RTL and the specification,
  not proved, apart from mutant 94 (`rtl/cfg_node.sv` line 207,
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
- The top's input ports need hold cells (699 in r27 and 665 in r28, with
  75 and 0 at output ports): the top's registers sit about 490 ps down the
  trunk and leaf trees at SS, and the 5% derates on that latency are not
  credited between a port budget's reference register and a port's own
  register. The fill port register's data inputs reach D pins directly
  since the L2 port change. The ECO's 16 ps hold margin adds to them.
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
baseline (r23) and release 1.2's grade (r26), `runs/13-top-clock-trunk.rst`
the trunk (r24), and `runs/14-starved-miss-and-ring-reset.rst` release
1.3's grade (r28).

Both levels of the grade are signed off in whole runs with `--record` on
the layouts of run r28: `ischia_slice_1ghz` at commit d0b306d ended in
`SIGNOFF PASS` (27 checks passed) and `ischia_tl15_1ghz` at af62719 in
`SIGNOFF PASS` (29 passed), and the grade's own checks all
passed (`make -k signoff-checks GRADE=1ghz`). The table compares the
900 MHz part with the grade, each figure with its run and commit.

| figure | 900 MHz | run, commit | 1.0 GHz | run, commit |
|---|---|---|---|---|
| core_clk period (func, capture, mbist, extest) | 1.111 ns | | 1.000 ns | |
| slice ring port budgets, out / in | 250 / 350 ps | | 180 / 330 ps | |
| slice setup / hold, sign-off | +14.4 / +5.9 ps | r27 whole run, d0b306d | +11.1 / +5.0 ps | r28 whole run, d0b306d |
| top setup / hold, sign-off | +68.8 / +13.1 ps | r27 whole run, bc2b07c | +13.7 / +7.9 ps | r28 whole run, af62719 |
| flat timing, setup / hold | +51.3 / +6.0 ps | r27, 1acbde7 | +16.2 / +2.1 ps | r28, 1acbde7 |
| ring hops, worst setup / hold (24 met) | +118.6 / +26.6 ps | r27, 1acbde7 | +111.6 / +16.5 ps | r28, 1acbde7 |
| clock latency, slice / top (SS) | 194.4 / 492.0 ps | r27 | 191.7 / 487.5 ps | r28 |
| clock skew, slice / top (sign-off) | 33.7 / 51.7 ps | r27 | 55.1 / 36.8 ps | r28 |
| trunk: slice pin spread / stops against their slices | 11.0 ps (missed) / -10.0 to +0.1 ps (client 0 missed) | r27, `make clock-balance` | 5.8 ps / -9.0 to -4.1 ps | r28, `make clock-balance` |
| SLVT share, slice / top | 13.72% / 2.21% | r27, `make check-vt` | 16.91% / 3.52% | r28, `make check-vt` |
| placed cells, slice / top / total | 25,252 / 49,177 / 251,193 | r27 sign-off | 25,358 / 48,062 / 250,926 | r28 sign-off |
| hold buffers, slice / top | 257 / 1,183 | r27, `make hold-buffers` | 484 / 1,053 | r28, `make hold-buffers` |
| die area | 214,750 um2 | r27 | 214,750 um2 (the same floorplan) | r28 |
| throughput, hit latency | 3.953 beats per cycle, 21 cycles | r27 sign-off bench | 3.953 beats per cycle, 21 cycles (the same RTL, counted in cycles) | r28 sign-off bench |
| slice workload power, slice drop | 40.32 mW, 0.267% | r27 whole run | 45.54 mW, 0.296% | r28 whole run |
| top workload power, top drop | 342.85 mW, 0.516% | r27 whole run | 385.07 mW, 0.582% | r28 whole run |
| logic power (clock + sequential + combinational), slice / top | 5.51 / 20.32 mW | r27 | 6.92 / 20.73 mW | r28 |
| IR sum at 1.25 times the workload, VDD / VSS | 0.97 / 0.98% | r27, `make check-ir-sum` | 1.06 / 1.10% | r28, `make check-ir-sum GRADE=1ghz` |
| routed BIST, interconnect test, scan flush, four-state reset | pass | r27, `make -k signoff-checks` | pass | r28, `make -k signoff-checks GRADE=1ghz` |

Power is that of each whole sign-off run under the all-clients hit
workload. The top's figure holds the eight slices at their whole power, so
the memories are counted within it; its logic power counts the top's own
cells.

In r28 the grade's trunk meets both balance targets on sign-off's
parasitics (slice pins within 5.8 ps, stops 4.1 to 9.0 ps ahead of their
slices, `make clock-balance`), which release 1.2's grade missed (12.3 ps).
Its smallest margins are the top's hold, +7.9 ps at sign-off and +2.1 ps in
flat timing at FF.

## Release 1.3

Release 1.3 is commit 1acbde7, tagged v1.3. It mends two defects of release
1.2's RTL, lays both grades out again and changes the testbench, the
pipeline model, the top's flow and the documents with them:

- A miss was starved for as long as other requests kept hitting the way it
  needed, since every accepted hit read bars its way until it leaves the
  data macro and the refused-miss list held back only other misses. While
  the oldest listed miss needs a way, a hit of another request to a way of
  its set that WAY_MASK allows is now requeued until that miss has
  allocated (2b736b6), and a later refusal adds to a listed miss's needs
  instead of replacing them (d0b306d). The testbench's starve run ends with
  the hit-stream cases on every slice, which fail on release 1.2's slice
  (112 errors, each a miss unanswered in 2,000 cycles of hits) and pass now
  (worst waits 64 and 100 cycles against bounds of 150 and 200).
- cfg_rst_n's fall reached the configuration node's frame decode beside its
  synchronizer, so a fall in the capture window could repeat an earlier
  configuration write. The decode now takes the node's own reset, whose
  fall comes only through the synchronizer (1d9ecb5). Both top
  configurations list the pin's assertion among their crossings, and `make
  check-reset-assertion` stands in for the crossing check that sign-off
  cannot make of it (Known weaknesses above).
- The layouts are r27 and r28, built from an empty build folder. The top's
  trunk pads its leaf trees to each grade's new slice insertion (194.4 and
  191.7 ps), and the top ends in the timing ECO with a 12 ps hold margin in
  both grades, after sign-off found one input-port hold path 0.3 and
  0.5 ps short on the first layouts.

The slice release runs were made in a clean clone at 303667b, with the
build folder of the whole runs and output folders of their own, while the
tops' whole runs went on; the top release runs at 1acbde7 in the same clone,
where `make` and `make GRADE=1ghz` rebuilt nothing. Between the two commits
the top's ECO margin, the flat timing check, the mutant 94 comparison's line
and the starve run's last case changed, and the tops' rows of
`runs/signoff.csv`. None of these is an input of the slice's layout, and the
slices' release runs ran the testbench without that last case, which the
tops' release runs include.

| configuration | verdict | checks | record compared | time, cores |
|---|---|---|---|---|
| ischia_slice | `SIGNOFF PASS` | 28 passed | 25 of 25 figures within bounds | 61 min, 4 cores |
| ischia_slice_1ghz | `SIGNOFF PASS` | 28 passed | 25 of 25 figures within bounds | 73 min, 3 cores |
| ischia_tl15 | `SIGNOFF PASS` | 30 passed | 26 of 26 figures within bounds | 60 min, 7 cores |
| ischia_tl15_1ghz | `SIGNOFF PASS` | 30 passed | 26 of 26 figures within bounds | 61 min, 7 cores |

`make -k signoff-checks` and `make -k signoff-checks GRADE=1ghz` passed
in the release clone at 1acbde7, on the whole runs' output. `make handoff HANDOFF_RUN=r27` and `make handoff GRADE=1ghz
HANDOFF_RUN=r28` packed the two hand-offs at 1acbde7 from the release runs'
output folders (`SLICE_SIGNOFF` and `TOP_SIGNOFF` name them). Each MANIFEST
notes that the testbench changed after its slice's release run (the starve
run's last case); the integration notes list each file.

The trunk trim of release 1.2's grade (`flow/top/trunk_trim.tcl`, a study
outside the build and CI) runs on release 1.2's routed grade top, at commit
892897f; the layout of release 1.3 does not use it.

The table compares release 1.2 with release 1.3, each figure with its run.

| figure | 1.2, 900 MHz (r25) | 1.3, 900 MHz (r27) | 1.2, 1.0 GHz (r26) | 1.3, 1.0 GHz (r28) |
|---|---|---|---|---|
| slice setup / hold | +19.6 / +4.3 ps | +14.4 / +5.9 ps | +17.3 / +5.0 ps | +11.1 / +5.0 ps |
| top setup / hold | +99.0 / +5.6 ps | +68.8 / +13.1 ps | +32.4 / +8.1 ps | +13.7 / +7.9 ps |
| flat timing, setup / hold | +105.3 / +1.0 ps | +51.3 / +6.0 ps | +32.4 / +3.5 ps | +16.2 / +2.1 ps |
| worst hop, setup / hold (24 met) | +208.5 / +17.9 ps | +118.6 / +26.6 ps | +136.4 / +16.4 ps | +111.6 / +16.5 ps |
| clock skew, slice / top | 45.9 / 46.7 ps | 33.7 / 51.7 ps | 51.6 / 56.5 ps | 55.1 / 36.8 ps |
| trunk: slice pins / stops against slices | 9.1 ps / within 8.0 ps | 11.0 ps (missed) / -10.0 to +0.1 ps (client 0 missed) | 12.3 ps (missed) / within 9.3 ps | 5.8 ps / -9.0 to -4.1 ps |
| workload power, slice / top | 40.36 / 342.8 mW | 40.32 / 342.85 mW | 45.58 / 385.5 mW | 45.54 / 385.07 mW |
| logic power, slice / top | 5.55 / 19.88 mW | 5.51 / 20.32 mW | 6.96 / 20.91 mW | 6.92 / 20.73 mW |
| hold buffers, slice / top | 301 / 1,051 | 257 / 1,183 | 457 / 891 | 484 / 1,053 |
| placed cells, total | 236,540 | 251,193 | 236,391 | 250,926 |
| IR sum at 1.25 times the workload, VDD / VSS | 0.96 / 0.98% | 0.97 / 0.98% | 1.07 / 1.10% | 1.06 / 1.10% |
| mutants caught, slice / top (all, control) | 96.7, 95% / 96.7, 80% | 100, 90% / 96.7% / 80% | the same RTL | the same RTL |
| throughput, hit latency | 3.953 beats per cycle, 21 cycles | the same | the same | the same |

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

The RTL is frozen as of commit d0b306d. The freeze of the first full pass
(90264ca) was lifted for the functional clock gates, which the statement of
work asks for under full scan and the design lacked; the freeze at 8b14c73
for the L2 stop's port change of the 1.0 GHz grade (run r23 missed at the L2
port by 102.8 ps; the change is reviewed in the design review, section
Review of the L2 port change); and the freeze at 4febb02 for two defects of
release 1.2, a miss starved behind a stream of hits (shown by a failing
testbench case, and a second path to the same wait found by reasoning) and
cfg_rst_n's fall reaching the configuration node's frame decode (found by
reading the RTL, shown by `make check-reset-assertion-fails`). A later RTL
change needs a reason from a report, a review or a failing test. The figures below are r20's,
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
alone on the machine, and one at 1acbde7 took 3,521 s beside two sign-off
runs. One at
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
sequence with one wrong step, flat timing across the hierarchy in every
mode, and cfg_rst_n's assertion reaching only the node's reset synchronizer
(`make check-reset-assertion`). Each of these runs alone as a make target
of the same name. In r22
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
`ECO_HOLD_MARGIN` (12 ps), and with `SLICE_ECO=1` or `TOP_ECO=1` the finish
stage, the GDS and the views take that database. The top takes it by
default in both grades (`TOP_ECO=1`), since sign-off's extraction reads the
hold of the top's input ports up to 9 ps worse than the layout's own; the
slice's ECO is off (`ECO=1` turns on both).

The project needs the sign-off command `signoff` (installed in `/opt/signoff`),
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator, KLayout, Python 3, the Murphi model checker `rumur` (for `make
model` only; Debian package `rumur`), and the team's synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. Only `SIGNOFF PASS` from
`signoff` counts as signed off.
