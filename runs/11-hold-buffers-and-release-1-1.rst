==========================================================
Run r22: hold buffers at their causes, and release 1.1
==========================================================

1. Baseline
===========

Release 1.0 is run r21 (commit 294112f). Its figures, from the sign-off
reports of r21 (the top's power counts each slice copy with its slice run's
whole power, so the top's own logic is what remains):

===============================================  ==============================  ==============================
Figure                                           Slice (r21)                     Top (r21)
===============================================  ==============================  ==============================
hold buffers                                     1,081                           4,606
clock skew, sign-off                             50.9 ps (11.9 ps before gates)  36.1 ps
placed / routed cells                            23,942 / 26,115                 44,497 / 50,907
logic power: clock, sequential, combinational    1.25, 2.36, 2.05 mW (5.66 mW)   3.70, 6.79, 7.77 mW (18.26 mW)
leakage, all of it                               1.09 mW                         0.02 mW
clock insertion delay at SS, sign-off            189 ps                          543 ps
SLVT share of instances                          11.84%                          0.55%
memory power as sign-off counts it               34.81 mW                        323.74 mW (the eight slices)
setup / hold slack, sign-off                     +17.8 / +7.5 ps                 +16.2 / +11.5 ps
===============================================  ==============================  ==============================

Sign-off reports leakage apart and inside the three groups at once. The
slice's 1.09 mW of leakage is 1.03 mW of the memories' Liberty leakage and
0.06 mW of standard cells (its instance table, r21), so the logic power
that this job is judged on is clock, sequential and combinational power,
leakage of the logic included: 5.66 mW at the slice and 18.26 mW at the
top. Memory power is sign-off's: the memories' own views (about 2.55 mW
each) plus the specification's figures (3.0 and 0.6 mW) that the locked
limits add, so each memory is counted about twice.

2. Hold buffers by class
========================

``make hold-buffers`` sorts the cells named hold* of each routed netlist by
the path they serve: a chain of buffers is followed forward to its loads
and back to its driver. Shift paths end at a scan input; they cross between
gated and ungated branches when the launching and capturing registers hang
behind different clock gates.

=========================  =====  =====  =====  =====
Class                      Slice  Slice  Top    Top
                           r21    r22    r21    r22
=========================  =====  =====  =====  =====
shift, gated and ungated   119    26     186    73
shift, other               79     33     207    64
output ports               0      0      892    610
input ports                499    157    2,364  451
functional                 384    85     957    342
total                      1,081  301    4,606  1,540
=========================  =====  =====  =====  =====

3. Causes and fixes
===================

Hold repair kept slack in hand. The router's hold repair pads, beside the
ends that miss its margin, the ends that meet it narrowly. On the r21
slice its repair on global routes found 4 ends under the 6 ps margin and
inserted 520 buffers, and on the top's extracted routing it found 191 ends
and inserted 2,404. The repair now pads only the ends that miss the margin,
an option of the router that the tool layer sets.

The flow's port budgets hung on a memory. The constraints count port
delays from the register nearest the mean clock arrival. The router's timer
took the memories' clock pins into that mean, since the kit's memory views
carry no macro mark, while sign-off leaves them out. The flow's budgets then
hung on a data memory's clock pin, and on a trial layout a ring input's
hold read +6.07 ps in the flow and -2.66 ps at sign-off. The layout now
reads run-time copies of the memories' views with the mark, and reads the
same -2.68 ps. r21 passed only because the repair's padding covered the
difference.

The tree: the builder balanced the banks behind clock gates coarsely. At
SS the response injector's job banks arrived up to 13 ps after the mean
register and some of the request queue's entries 11 ps before it (r21). After the tree and its memory and lockup edits, a bank 3 ps
late now gets an ICGx2 and one 8 ps late an ICGx3 (17 of the slice's 73
gates), and the router's own tree repair then evens out the tree, at both
levels. The registers' spread at the slice's SS corner fell from 28.6 to
24.7 ps by sign-off's sinks (r22 sign-off, mode func).

The top's ports: the top's registers sit at 505 to 548 ps at SS, because
the tree reaches the slices' clock pins after about 315 ps through 8 buffer
levels along the 1.5 mm die and the top's registers then wait for the
slices' own 200 ps. The 5% derates on that latency give about 54 ps between
the early launch and the late capture at SS, and a port path gets no
reconvergence credit between the register that its budget counts from and
its own register, so an input with its 0 ps minimum needed about 80 ps of
delay at SS: three or four BUFx2 a bit. Hold repair may now use the kit's
HB delay cells, and one HB3 or HB4 does the work of three BUFx2. The
latency itself is unchanged; a trunk that reaches the far slices faster is
the fix at the cause (section 8).

The chains already run each gated domain's flops together, so a shift path
crosses between gated and ungated branches only where a run starts or
ends. That class fell from 119 to 26 (slice) and 186 to 73 (top) with the
tree and the repair, and no chain was reordered.

4. Trials
=========

Trials on the r21 slice placement, clock tree to routed database, each
measured by the flow's extraction (hold buffers, setup at SS and hold at FF
in the flow, and the spread of the registers' clock arrival at SS, chain-end
lockups apart). The first group still had the flow's budgets on a memory's
clock pin, which undercounts the port paths' hold.

================================================  ======  ======  =====  =======
Trial (slice)                                     Hold    Setup   Hold   Spread
                                                  bufs    ps      ps     ps
================================================  ======  ======  =====  =======
r21 as built                                      1,081   12.7    8.0    28.8
tree repair after the edits                       741     14.9    8.4    35.5
pad only missing ends                             427     7.2     6.2    24.0
both                                              161     3.3     6.1    28.0
both, margin 11 ps on estimated wires             437     17.6    7.0    30.6
builder's tighter skew bound, no tree repair      664     11.6    9.1    20.4
looser clock slew aim (60 ps)                     598     20.0    7.0    56.0
power recovery by repair, margin 10 ps            419     11.9    6.1    32.5
*budgets as sign-off counts them:*
both, HB cells, margin 6 ps                       358     13.8    6.2    28.5
both, HB cells, margin 8 ps                       416     5.9     6.7    31.2
with gate cells by lateness, margin 11 ps         627     12.5    8.2    24.9
with gate cells by lateness, margin 6 ps (r22)    301     11.2    6.3    24.4
and late banks' root buffers smaller              314     2.7     6.2    27.7
and chain-end lockups on their own BUFx4          298     -5.4    6.2    29.7
and chain-end lockups on their own BUFx2          357     4.0     6.1    30.3
================================================  ======  ======  =====  =======

The skew bounds 15, 20 and 25 ps gave one and the same tree, 30 ps of
insertion more than r21's. At the top the tree repair was kept: without it,
on the new slice views, the tree after the clock tree stage missed setup by
234 ps.

5. Whole runs
=============

In a clean clone at 8c672b3, ``make`` built both levels from an empty
build folder in 451 s on 8 threads. This was the second build of r22 at
that commit (the first build folder was lost with its machine); both gave
the same figures at every stage of ``runs/runs.csv``, and the slice's
whole run the same record. ``make signoff`` then ran, on 14 cores:

- ``signoff run signoff/ischia_slice.toml --record``: ``SIGNOFF PASS``,
  27 checks passed, 1,916 s;
- ``signoff run signoff/ischia_tl15.toml --record``: ``SIGNOFF PASS``,
  29 checks passed, 4,340 s (mutants took 3,658 s and the deck 4,324 s of
  it, side by side);
- ``make -k signoff-checks``: all passed (537 s): floorplan and chain
  checks of both levels, SLVT share (slice 11.68%, top 1.76%), the IR sum
  at 1.25 times the workload (0.95% VDD, 0.98% VSS), the four-state reset
  run (13 of 13 control outputs known), memory BIST on the routed netlists
  (a coupling fault in every macro raises every fail flag, 11 s) and with a fault in slice 5's data macro of way 2 (that macro's
  flag alone, 11 s), the interconnect test (24 of 24 links, 22,896 link
  bits, 115 s) and the stuck link bit (the links S1 to C0 and C0 to S0
  alone fail, 137 s), the sequence with a short BIST wait (fails as it
  should), scan flush through all 72 chains, and flat timing across the
  hierarchy in every mode: setup +22.9 ps (SS), hold +4.3 ps (FF), no
  register untimed, all 24 hops met with the worst at +145.6 ps setup
  (slice 5 to client 2, clockwise) and +17.2 ps hold (slice 7 to the L2
  stop, counter-clockwise).

Release 1.0's layout stays buildable: ``make LEAN_HOLD=0`` in a clean
clone at ae2ffbe, from an empty build folder (983 s on 8 threads, beside
the release runs), gave r21's figures of ``runs/runs.csv`` after placement,
after the tree and at the end, at both levels (slice +12.7 / +8.0 ps,
top +0.4 / +11.5 ps at the end).

Figures of the whole runs, r21 (release 1.0) against r22 (release 1.1).
Power is sign-off's, under the all-clients hit workload at TT; logic power
is clock, sequential and combinational power, the logic's leakage included.
The top's memory power is the eight slice copies at their slice run's whole
power.

===============================  ===============  ===============  ===============  ===============
Figure                           Slice r21        Slice r22        Top r21          Top r22
===============================  ===============  ===============  ===============  ===============
setup slack, SS                  +17.8 ps         +19.6 ps         +16.2 ps         +8.2 ps
hold slack, FF                   +7.5 ps          +4.3 ps          +11.5 ps         +7.2 ps
clock skew, sign-off             50.9 ps          45.9 ps          36.1 ps          28.7 ps
registers alone, SS              28.6 ps          24.7 ps
clock insertion delay, SS        189 ps           186.5 ps         543 ps           578.9 ps
hold buffers                     1,081            301              4,606            1,540
placed / routed cells            23,942 / 26,115  23,942 / 25,226  44,497 / 50,907  45,449 / 48,356
cell area                        4,426.8 um2      4,345.8 um2      8,079 um2        7,849.0 um2
wire length                      262,370 um       260,702 um       1,159,010 um     1,153,141 um
clock power                      1.25 mW          1.25 mW          3.70 mW          3.77 mW
sequential power                 2.36 mW          2.38 mW          6.79 mW          6.82 mW
combinational power              2.05 mW          1.93 mW          7.77 mW          7.82 mW
logic power                      5.66 mW          5.55 mW          18.26 mW         18.42 mW
leakage, memories included       1.09 mW          1.09 mW          0.02 mW          0.02 mW
memory power                     34.81 mW         34.81 mW         323.74 mW        322.87 mW
whole power                      40.47 mW         40.36 mW         342.0 mW         341.3 mW
static drop, VDD / VSS           0.265 / 0.267%   0.265 / 0.267%   0.495 / 0.517%   0.494 / 0.516%
SLVT share of instances          11.84%           11.68%           0.55%            1.76%
coverage, lines / branches       99.2 / 99.4%     99.2 / 99.4%     99.3 / 96.5%     99.3 / 96.5%
mutants caught, all / control    96.7 / 95%       96.7 / 95%       96.7 / 75%       96.7 / 75%
===============================  ===============  ===============  ===============  ===============

The hold buffers were counted by ``make hold-buffers`` on the routed
netlists, and the registers' spread from the sink list of sign-off's SS
timing in mode func, the eight chain-end lockups left out. The slice's
logic power fell by 1.9% and the top's rose by 0.9%. The hold buffers
themselves drew 0.016 mW at the slice (r21: 0.09 mW) and 0.14 mW at the
top (0.29 mW), by sign-off's instance tables.

The worst setup path at SS and hold path at FF of each level and mode, from
the r22 whole runs' timing reports (slack in ns):

::

    Level  Mode     Check     Start                                             End                                               Slack
    =====  =======  ========  ================================================  ================================================  ======
    slice  func     setup SS  ring_cw_in_flit[146]                              u_ring_stop.eject_stored_q[0][85]$_SDFFE_PP0P_    0.0196
    slice  func     hold FF   u_ring_stop.ring_flit_q[1][50]$_SDFF_PP0_         u_wrapper.ccw_pin_extest_q[5]$_SDFF_PP0_          0.0043
    slice  shift    setup SS  scan_lockup_5_end                                 scan_out[5]                                       0.9341
    slice  shift    hold FF   u_ring_stop.ring_flit_q[1][50]$_SDFF_PP0_         u_wrapper.ccw_pin_extest_q[5]$_SDFF_PP0_          0.0043
    slice  capture  setup SS  ring_cw_in_flit[146]                              u_ring_stop.eject_stored_q[0][85]$_SDFFE_PP0P_    0.0196
    slice  capture  hold FF   u_ring_stop.ring_flit_q[1][50]$_SDFF_PP0_         u_wrapper.ccw_pin_extest_q[5]$_SDFF_PP0_          0.0043
    slice  mbist    setup SS  ring_cw_in_flit[146]                              u_ring_stop.eject_stored_q[0][85]$_SDFFE_PP0P_    0.0196
    slice  mbist    hold FF   u_ring_stop.ring_flit_q[1][50]$_SDFF_PP0_         u_wrapper.ccw_pin_extest_q[5]$_SDFF_PP0_          0.0043
    slice  extest   setup SS  ring_cw_in_flit[146]                              u_ring_stop.eject_stored_q[0][85]$_SDFFE_PP0P_    0.0196
    slice  extest   hold FF   u_ring_stop.ring_flit_q[1][50]$_SDFF_PP0_         u_wrapper.ccw_pin_extest_q[5]$_SDFF_PP0_          0.0043
    top    func     setup SS  l2_fill_valid                                     u_l2_stop.fill_entry_q[28]$_DFFE_PP_              0.0082
    top    func     hold FF   u_client2.g_buffer[4].entry_q[9]$_DFF_P_          u_client2.u_ring_stop.eject_stored_q[0][12]$_DFFE_PP_  0.0072
    top    shift    setup SS  core_rst_n                                        u_core_reset.u_sync.stage_q[0]$_DFF_P_            0.4158
    top    shift    hold FF   u_client2.g_buffer[4].entry_q[9]$_DFF_P_          u_client2.u_ring_stop.eject_stored_q[0][12]$_DFFE_PP_  0.0072
    top    capture  setup SS  l2_fill_valid                                     u_l2_stop.fill_entry_q[28]$_DFFE_PP_              0.0082
    top    capture  hold FF   u_client2.g_buffer[4].entry_q[9]$_DFF_P_          u_client2.u_ring_stop.eject_stored_q[0][12]$_DFFE_PP_  0.0072
    top    mbist    setup SS  l2_fill_valid                                     u_l2_stop.fill_entry_q[28]$_DFFE_PP_              0.0082
    top    mbist    hold FF   u_client2.g_buffer[4].entry_q[9]$_DFF_P_          u_client2.u_ring_stop.eject_stored_q[0][12]$_DFFE_PP_  0.0072
    top    extest   setup SS  l2_fill_valid                                     u_l2_stop.fill_entry_q[28]$_DFFE_PP_              0.0082
    top    extest   hold FF   u_client2.g_buffer[4].entry_q[9]$_DFF_P_          u_client2.u_ring_stop.eject_stored_q[0][12]$_DFFE_PP_  0.0072

Margins given up. The slice's hold slack fell from +7.5 to +4.3 ps and
the top's from +11.5 to +7.2 ps: hold repair now pads only the ends that
miss its margin (6 ps at the slice and 10 ps at the top on estimated
wires), where r21's repair also padded the ends that met it narrowly, and
those buffers were the ones this job set out to recover. The top's setup
slack fell from +16.2 to +8.2 ps: its worst path, from the L2 fill valid
input to the L2 stop's fill register, moved when the tree repair evened
out the top's tree, and its insertion delay rose by 36 ps. Without the
tree repair the top, on the new slice views, missed setup by 234 ps after
the clock tree stage (trial t22f), so the repair stays. Flat timing
across the hierarchy (below) still meets in every mode.

6. Power
========

Where the logic power goes, from sign-off's instance tables of r21 under the
all-clients hit workload (TT):

- Slice, 5.66 mW. The 1,730 registers outside the clock gates draw 2.10 mW:
  the ring stop's link registers 0.54 mW (304 flops), its eject registers
  0.30 mW (280), the way state's valid and pending bits 0.56 mW (512), the
  refused-miss list 0.21 mW (192) and the counters 0.10 mW. The 4,837 gated
  registers and their gates draw 0.29 mW. The clock tree draws 1.22 mW,
  the cells that setup repair added (named rebuffer) 1.36 mW, the hold
  buffers 0.09 mW, and the standard cells leak 0.06 mW, 0.055 mW of it in
  SLVT cells.
- Top, 18.26 mW. The clock tree draws 3.66 mW (1,063 buffers, 543 ps of
  insertion at SS), the cells that setup and electrical repair added (named
  rebuffer and load_slew) 5.30 mW, the client stops' registers 5.53 mW (their link registers
  1.63, eject registers 1.31 and tag registers 0.52 mW of it), the L2 stop's
  0.92 mW, and the hold buffers 0.29 mW.

The hold buffers and the leakage of SLVT cells, the issue's first guesses,
are below 2% of either level's logic power, so neither their removal nor a
threshold swap can reach 10%. Three attempts were made:

1. Hold buffers at their causes and the tree evened out (this run): the
   slice's logic power fell by 1.9% (5.66 to 5.55 mW, the combinational
   part by 0.12 mW) and the top's rose by 0.9% (18.26 to 18.42 mW; its
   tree's insertion delay rose by 36 ps and its clock power by 0.07 mW).
2. A looser clock slew aim (60 ps for 50 ps): the slice's tree took 256
   buffers for 309, but its registers spread over 56 ps; the top's tree took
   944 for 920. Rejected.
3. Power recovery in the router's repair on the global routes, keeping 10
   or 20 ps of setup: it changed no cell in either trial.

The registers that draw most are the ones that the specification's section
on clock gates keeps on hold multiplexers, for enables that come from the
ring inputs late in the hop or from the top's worst path, and the way state,
whose bits each have an enable of their own. Gating the way state by set
(64 gates for 512 flops) would save about 0.45 mW of the slice's 5.66 mW by
the r21 table, and holding the link registers still on empty slots would
save part of their 0.54 mW (slice) and 1.63 mW (top); both are RTL changes
that need a review and the timing of their enables, and they are not in
release 1.1. The top's tree would draw less with a trunk that reaches the
far slices in fewer levels, which would also cut the insertion delay that
sets the top's port hold buffers.

7. Clock skew
=============

Sign-off's skew figure is the spread of every clocked register's latency at
SS, latches included. Each slice chain ends in a lockup latch that drives
its scan_out port on the falling edge, with 40% of the period held back for
the top, and the clock tree stage clocks these eight latches one buffer
level up the tree. They sit about 21 ps before the earliest register, so the
figure follows them: 45.9 ps in r22 (r21: 50.9 ps), with the registers
at 176.4 to 201.1 ps and the lockups at 155.2 ps.

Three attempts at the figure:

1. The tree evened out and the late gated banks given stronger gates (this
   run): registers alone 24.7 ps (r21: 28.6 ps), the figure 45.9 ps.
2. The tree builder's tighter bound (-max_skew 15, 20 and 25 gave one and
   the same tree): 10.9 ps after the tree and 20.4 ps routed, but 30 ps more
   insertion and 664 hold buffers.
3. The chain-end lockups on a buffer of their own, off their leaf's branch,
   inside the registers' window: the figure fell to 23 ps after the tree,
   but the scan_out budget missed by 5.4 ps after routing with a BUFx4 and
   kept 4.0 ps in the flow with a BUFx2, against 11.2 ps without; the
   routed registers spread 30 ps in both.

The limit is the lockups: their falling edge must reach scan_out about
10 ps ahead of the mean register to meet its 40% budget, while the figure
counts them with the registers.

8. What stays open
==================

- Logic power: the aim of 10% less at each level is missed (section 6):
  the hold buffers and the standard cells' leakage are too small a share,
  and the registers on hold multiplexers, the repair's repeaters and the
  top's tree, where the rest goes, need RTL or tree changes that this
  release does not make.
- The slice's skew figure, by sign-off's count, stays above 25 ps because
  of the chain-end lockups (section 7).
- The top's port hold buffers: about one HB cell a bit remains. The cause,
  the top's 540 ps of insertion delay with the derates that a port budget
  does not credit back, is not fixed; a trunk that reaches the far slices
  in fewer levels would be the fix.
- Margins given up: hold slack at sign-off fell at both levels and the
  top's setup slack fell (section 5), since hold repair no longer pads ends
  that meet its margin and the tree repair moved the L2 stop's fill
  registers.
- The placed total rose by 952 cells, from 236,033 (release 1.0's
  documents gave 235,033, a sum 1,000 short) to 236,985 (the top, synthesized against the
  new slice view); the routed total fell by 9,663.

9. Release runs
===============

``signoff run --release`` records nothing and compares every recorded
figure with ``runs/signoff.csv``, so it ran after the recorded whole runs,
in the same clone moved to ae2ffbe (the release candidate: README,
specification and records only; ``make`` rebuilt nothing there), as
``make signoff-release SIGNOFF_JOBS=14``:

============  ==============  ============  =================  ===========
Level         Verdict         Checks        Record compared    Time
============  ==============  ============  =================  ===========
ischia_slice  SIGNOFF PASS    28 passed     23 of 23 figures   31 min
ischia_tl15   SIGNOFF PASS    30 passed     24 of 24 figures   72 min
============  ==============  ============  =================  ===========

Commit ae2ffbe is tagged v1.1. ``make handoff HANDOFF_RUN=r22`` packed the
hand-off from the release runs' output in 4.6 minutes; its MANIFEST names
commit ae2ffbe, run r22 and both release runs as PASS.

10. CI
======

``.ci/run`` in a clean clone at ae2ffbe, with an empty HOME and
THREADS=8 (``env -i``), printed ``1 passed, 0 failed``. ``make ci`` took
2,022 s; its parts ended after 1,581 s (flow: placement, floorplan and
chain checks, scan flush, equivalence, the own checks on bad inputs and
the early checks), 1,661 s (the slice's lock, design, bench, coverage and
mutants on 2 cores) and 2,021 s (the top's, on 4 cores). Release 1.0's CI
(744127a) took 40 minutes without coverage. The parts end within 7
minutes of one another, so a different share of the cores would not reach
the statement of work's 20 minutes; the mutant runs, which repeat the
testbench's runs (68 s at the slice and 56 s at the top in this run,
against sign-off's guide of 40 s) for every mutant, would need a shorter
testbench, which this release holds fixed.
