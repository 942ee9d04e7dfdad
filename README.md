# Ischia-TL15

Ischia-TL15 is the 128 KB shared texture L1.5 cache of one GPU shader cluster.
Eight address-interleaved slices, each a hardened partition with four
256 x 128 data macros and four 64 x 28 tag macros, sit on a folded
bidirectional ring with four client stops and an L2 stop. It is built in ASAP7
for 900 MHz at the SS corner (0.63 V, 100 C).

![Placed top level: the eight slices under the north band](doc/images/ischia_tl15.png)

**The design is not signed off.** Both levels reach GDS and have had whole
sign-off runs; every miss stands in `signoff/pending` with its figure. The
table gives the statement of work's targets against the measured results.
Each figure names its run in `runs/runs.csv` and the commit of its inputs
(`+` marks uncommitted RTL of that day, recorded by hash in the table).

| target | limit | measured | run |
|---|---|---|---|
| slice, placed setup WNS (func, SS, 1.111 ns) | >= -55 ps | +26.5 ps | r17, 6bb2623 |
| top, placed setup WNS (func, SS, 1.111 ns) | >= -55 ps | +98.6 ps | r16, 0a215e7+ |
| ring hops, flat at placement | within the hop budget | all 26 meet, worst 190 ps of slack (ideal clocks) | r09 |
| all-clients hit workload | >= 3.8 beats per cycle | 3.953 | bench `workload`, f61377b |
| hit latency, uncontended | <= 23 cycles | 21 | bench `latency`, f61377b |
| MSHR depth | 8 to 24, placed total nearest 216,000 cells | 8 (310,199 cells at 16, 292,375 at 8) | r09, r10 |
| placed cells, eight slices and the top | about 216,000 | 292,375 (35% over) | r10 |
| slice, routed setup / hold (sign-off, all modes) | >= 0 | +7.0 ps / +8.4 ps at FF | r16 sign-off |
| top, routed setup (sign-off, SS) | >= 0 | -3.3 ps, on scan_in[0] to the head of chain 0 only | r16 |
| SLVT share | <= 32% per level | slice 10.0%, top 3.2% | r16 |
| slice utilization | 54% | 55.5% placed, 56.3% routed | r17, r13 |
| channels between slices | <= 12 um | 10.0 um | r09 |
| static IR drop, slice share | <= 0.4% | 0.245% VDD, 0.247% VSS | r16 sign-off |
| static IR drop, top share | <= 2.0% | not measured (see open items) | |
| scan chains | 8 per level, within 5% | slice 820 to 821 flops, top 1,713 to 1,714 | r17, scan run |
| slice DRC / LVS / antennas | clean | 0 / pass / 0 | r16 sign-off |
| coverage (lines, branches) | >= 90% | 99.3%, 99.4% | r13 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | slice 86.7% / 75%, top 96.7% / 95% | make ci, f61377b |

## What is done and what is open

Done: the specification and interface documents with the design review
tables; the Murphi models of the ring messages and the slice pipeline; the
full RTL at MSHR depth 8; the self-checking testbench with its reference
model; constraints for the five modes; synthesis, floorplan, grid, placement,
scan insertion, clock tree, routing and stream-out for both levels; the
slice's views; the first whole sign-off runs of both levels; and the project's
own checks (floorplan, chains, scan shift, flat timing, SLVT share, IR sum,
four-state reset).

Open, each listed in `signoff/pending` with its figure:

- Gate-level simulation: the first whole runs failed because the testbench
  judged the L2 request port before the reset had acted. The testbench now
  waits for the reset, but gate-level simulation has not been run again.
- The slice's whole r16 run passes every layout, timing and electrical check;
  it still lists gate-level simulation (above) and has no recorded figures.
- The top: a whole run on the r16 route (DRC after the stream fix, clocks,
  corners, the equivalence checks), and its IR drop. The locked top limits
  give memory power to macros that sit inside the slices, so the sign-off
  power and drop checks of the top cannot run.
- Flat timing on the routed netlists, the routed-netlist simulations of memory
  BIST and the interconnect test, and RTL freeze.
- The placed total is 35% over the 216,000 cells of the statement of work.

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
| `runs/` | table of runs and records of the runs that decided something |
| `tests/` | cases written for the checks and the testbench, scan shift and reset benches |

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It synthesizes
the slice and takes it to GDS and its views, checks the floorplan and the scan
chains against their targets, simulates a scan flush through every chain,
proves the placed slice equal to its RTL, runs the sign-off command's early
constraint checks on both levels, shows each own check failing on a bad input,
and runs the sign-off command's lock, design, bench and mutant checks on both
levels. A clean run took about 28 minutes on 7 threads.

Other targets: `make top-gds`, `make signoff` (both levels, whole runs),
`make hops`, `make flat-timing`, `make images`, `make bench` (the testbench in
the simulator) and `make model`.

The project needs the sign-off command `signoff` (installed in `/opt/signoff`),
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator, KLayout, and the team's synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. Only `SIGNOFF PASS` from
`signoff` counts as signed off.
