==========================================================
Runs r23 and r25 on: the 1.0 GHz grade
==========================================================

1. Baseline at 1.0 ns
=====================

Run r23 times release 1.1's routed layouts (run r22, commit ae2ffbe) at
1.0 ns under the grade's constraints and limits (commit dcab231): sign-off's
timing group alone on each level (``signoff run
signoff/ischia_slice_1ghz.toml -D build_dir=... --only timing --out
build/signoff/baseline-1ghz-slice``, the same for the top), and the flat
timing of both levels across the hierarchy in every mode (``make
flat-timing GRADE=1ghz FLAT_STAGE=routed`` on r22's sign-off netlists and
parasitics). The top is timed with r22's slice views, which were written
at 900 MHz; a view's arcs do not depend on the period.

The failing endpoints by class follow, from ``scripts/timing_classes.py``
on the two timing runs (setup at SS, hold at FF, each endpoint classed by
its worst path). The ``capture``, ``mbist`` and ``extest`` modes gave the
same figures as ``func`` at both levels, endpoint for endpoint, and
``shift`` met with over 300 ps.

====================================  ==========  ============  ==================  =========
Class                                 Setup WNS   Setup TNS     Failing endpoints   Hold WNS
====================================  ==========  ============  ==================  =========
slice internal                        +18.8 ps    0             0 of 10,494         +4.3 ps
slice ring ports                      -37.1 ps    -7,248.7 ps   320 of 1,260        +4.4 ps
slice other ports                     +34.1 ps    0             0 of 1,697          +5.0 ps
memory paths (slice)                  +39.7 ps    0             0 of 787            +21.5 ps
top internal                          +62.3 ps    0             0 of 21,812         +7.2 ps
client ports                          +40.7 ps    0             0 of 760            +19.2 ps
L2 ports                              -102.8 ps   -11,070.8 ps  202 of 255          +13.0 ps
top side of the hops (slice pins)     +32.9 ps    0             0 of 4,585          +18.5 ps
other top ports                       +27.3 ps    0             0 of 534            +8.1 ps
hops, flat (24)                       +34.6 ps    0             0 of 24             +17.2 ps
``capture``, ``mbist``, ``extest``    as func     as func       as func             as func
====================================  ==========  ============  ==================  =========

The slice's ring-port misses are 319 outputs (180 ps from the mean clock
arrival to the pin) and one input path (``ring_cw_in_flit[146]`` to
``u_ring_stop.eject_stored_q[0][85]``, 330 ps, missed by 0.4 ps). The
worst output path in the slice's run::

    0.2014 ^ u_ring_stop.ring_flit_q[1][137]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
    0.2959 v u_ring_stop.ring_flit_q[1][137]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
    0.3476 ^ _22299_/Y (OAI21x1_ASAP7_75t_SL)
    0.4165 ^ rebuffer1031/Y (BUFx6f_ASAP7_75t_SL)
    0.4230 ^ ring_ccw_out_flit[137] (out)
    1.2058 ^ u_core.u_response_injector.g_job[2].job_mask_q[3]$_DFF_P_/CLK  (reference register)
             -0.0371   slack (VIOLATED)

The L2 port's failing endpoints by register and port:

===========================================  ====  =========
Registers and port                           Ends  WNS
===========================================  ====  =========
``fill_entry_q`` from ``l2_fill_valid``      120   -102.8 ps
``credit_due_q`` from ``l2_req_ready``       16    -79.0 ps
``miss_count_q`` from ``l2_req_ready``       5     -78.2 ps
``l2_req_tag`` from ``l2_req_ready``         8     -67.5 ps
``l2_req_line`` from ``l2_req_ready``        34    -65.9 ps
``request_slice_q`` from ``l2_req_ready``    3     -64.6 ps
``l2_req_valid`` from ``l2_req_ready``       1     -44.9 ps
``fill_entry_q`` from ``l2_fill_data``       10    -44.4 ps
``fill_valid_q`` from ``l2_fill_valid``      1     -37.2 ps
``miss_read_q`` from ``l2_req_ready``        2     -24.3 ps
``fill_entry_q`` from ``l2_fill_tag``        2     -17.7 ps
===========================================  ====  =========

In the worst path ``l2_fill_valid`` fans out through two inverters and two
BUFx12f to the enable multiplexer (AO32) of each of the 138 flops, and two
hold cells (HB3, HB2, 137 ps) follow the multiplexer. The reference
register of the port budget is clocked at 620 ps (SS, late) and
``fill_entry_q[28]`` at 530 ps (early): the stock tree leaves the L2 stop's
registers 32 ps apart, and the 5% derates count in full on each side,
because the reference register and the port's register earn no
reconvergence credit. A data bit with no logic shows the same two causes:
``l2_fill_data[5]`` reaches ``fill_entry_q[5]`` through three HB cells
(210 ps) and the multiplexer and misses by 9.3 ps in flat timing.

The table decides the split of the work:

* In the RTL, the L2 port's enables and next-state logic (``l2_fill_valid``
  and ``l2_req_ready`` reach only a select at the D pin). The client ports
  meet with 40.7 ps, so their valid and ready terms stay as they are.
* In the top's layout, the clock: the designed trunk balances the stop's
  registers with one another and with the slices beside them, and fewer
  hold cells are then needed on the port paths.
* In the slice's layout, the ring outputs: the ring registers sit about
  36 ps late in the slice's tree, and the register's QN also feeds the
  ring stop's logic through two inverters ahead of the wrapper's output
  multiplexer.
* The hops meet at 1.0 ns as built, the worst (S5 to C2) by 34.6 ps, which
  agrees with the 35 ps that the plan derived from r22's flat timing.

The grade infrastructure itself leaves the 900 MHz part as it was: with the
constraints' grade branch in place, ``make`` rebuilt both levels (the
constraint files' content changed) into DEFs, netlists and views
byte-identical to r22's, and GDS files that KLayout's layout comparison
finds identical (they differ only in their structure dates).

2. The grade's slice
====================

Release 1.1's slice flow built under the grade's constraints (``make
GRADE=1ghz``, commit dcab231) ended at -44.2 ps (TNS -12.1 ns), almost all
of it on the ring outputs. Five causes stood in the worst path: the ring
output register was an SDFHx1 in LVT (78 ps from clock to QN), which repair
cannot size because scan flops are barred from it; an inverter pair stood
between QN and the wrapper's output multiplexer; repair had sized the port
drivers down to BUFx5 and BUFx6f (59 to 74 ps into 60 fF); the ring output
registers sat about 36 ps late in the tree; and repair stopped about 1% of
the period short because of its area price.

Under GRADE=1ghz alone, the clock tree stage now gives the 663 registers
that launch ring outputs or wso SDFHx4 in SLVT and the 622 that capture ring
inputs SLVT at their own drive, feeds each output multiplexer from QN
directly, fixes the 318 output drivers at BUFx16f, and clocks early what
still misses after the tree: two gated banks that hold only port registers
(318 and 22 registers) move one level up by their gate, and 102 ring
registers move to copies of their leaf buffers under a copy of their branch
buffer, 5 to 25 ps ahead of the mean. The layout stages read the
constraints again on their wires (WIRED_PORT_BUDGETS), so that the port
budgets count from the register that sign-off picks, and repair runs at
high effort for the grade. The attempts, by the flow's own figures:

====  =====================================================  ================  ================
Try   Change                                                 4_cts WNS / TNS   final WNS / TNS
====  =====================================================  ================  ================
0     release 1.1's flow                                     -26.7 / -6,491    -44.2 / -12,052
1     SDFHx4 SLVT, leaf copies on any upper net              -240.1 / -74,522  stopped
2     gated banks moved by their gate                        -19.7 / -1,935    not routed
3     branch copies (BUFx12f)                                -17.6 / -2,104    -12.5 / -1,173
5     input registers SLVT, BUFx8 branch copy                -15.9 / -1,292    -7.7 / -378
7     BUFx16f drivers, multiplexer on QN                     -8.1 / -197       -4.8 / -53
10    budgets on wires                                       -1.3 / -3.5       -6.1 / -16
12    registers moved only where they miss by 10 ps          -3.6 / -97        -2.8 / -35
13    repair at high effort (kept)                           -0.9 / -0.9       +0.9 / 0
15    end lockups one more level up                          -1.0 / -1.0       +5.5 / 0
====  =====================================================  ================  ================

Try 1 hung nine leaf copies on one clock gate (302 ps of insertion). Try 15
passed slack in sign-off's timing but failed its clock check (a chain-end
lockup at 133.8 ps against a mean of 186.5 ps, 52.7 ps apart where 50 ps is
allowed) and was dropped. Sign-off's timing group alone on try 13 (commit
aadf6f7, run r26) passed in every mode at SS, TT and FF:

=================  ====================  =================
Class              Setup at SS (worst)   Hold at FF (worst)
=================  ====================  =================
ring ports         +17.3 ps              +6.4 ps
other ports        +30.1 ps              +7.9 ps
memory paths       +139.1 ps             +20.1 ps
internal           +57.0 ps              +5.0 ps
=================  ====================  =================

Port skew at the clock check was 39.8 ps at SS against 50 ps, so no
register needs an offset entry. The flow's final report is pessimistic on
the chain-end lockup paths: +0.9 ps there against sign-off's +30.1 ps.
The grade's slice has 25,753 routed cells and 4,513.9 um2 of cells (r22:
25,226 and 4,345.8), 16.15% SLVT instances (r22: 11.68%), 457 hold
buffers (r22: 301) and a clock latency of 185.8 ps at SS. Its fast view's
clock-to-output on the ring outputs is 134.0 ps at the least (r22: 158.1 ps),
which the top's hold repair takes into account.

A whole sign-off run of this layout without ``--record`` passed 25 checks
and failed power, ir and record. Power and ir failed because the
testbench's workload runs core_clk at 1.111 ns unless told otherwise; with
``+period_ns=1.0`` in the grade's configuration both passed (45.6 mW, 0.296%
drop against 0.4%). With that setting, ``make signoff-slice GRADE=1ghz`` at commit fa9a3c0
ran the grade's slice whole with ``--record`` and ended in ``SIGNOFF PASS``
(27 checks passed, 48 minutes on 7 cores beside CI): setup +17.3 ps, hold
+5.0 ps, 45.6 mW (clock 1.42, sequential 3.18, combinational 2.36 mW, the
memories 38.6 mW), 0.296% drop, mutants 96.7% and 95% in control.
The 900 MHz slice stays release 1.1's: after every grade change, ``make
slice-views`` rebuilt its DEF and its three views byte-identical to r22's.

3. The grade's top
==================

The top flow under the grade's constraints, on the grade's first slice
views, was built three times before the trunk became the default:

==========================================  ================  =======================================
Build                                       Flow final WNS    Sign-off's timing alone
==========================================  ================  =======================================
release 1.1's RTL, stock tree               -4.3 ps           slack passed (L2 port +5.2 ps, hold
                                                              +1.6 ps); electrical failed on the
                                                              test_mode branch (334 ps, 320 allowed)
L2 port change without kept wires           +0.9 ps           not run
L2 port change, prepared values kept        +23.2 ps          not run
==========================================  ================  =======================================

With the L2 port change, the trunk (TOP_TRUNK=1) and the grade's slice of
section 2 (commit aadf6f7, run r26), the flow ended at +28.6 ps setup and
+8.0 ps hold, and sign-off's timing group alone passed all eight of its
checks (slack in every mode, electrical, clocks, constraints and
exceptions; clock latency 482.3 ps, skew 56.5 ps, port skew 23.3 ps):

=================  ====================  =================
Class              Setup at SS (worst)   Hold at FF (worst)
=================  ====================  =================
client ports       +95.9 ps              +9.6 ps
L2 ports           +32.4 ps              +13.7 ps
slice pins         +137.2 ps             +16.6 ps
other ports        +102.9 ps             +10.0 ps
internal           +99.6 ps              +8.1 ps
=================  ====================  =================

Flat timing of both levels in every mode (``make flat-timing GRADE=1ghz``
on the two runs' netlists and parasitics) passed: setup +32.4 ps and hold
+3.5 ps over the whole design, and all 24 hops met, the worst by +136.4 ps
of setup (S6 to C3) and +16.4 ps of hold (S1 to C0). The grade's top has
4.32% SLVT instances and 891 hold buffers (707 at input ports), and its
chains hold 1,536 to 1,537 flops (``make check-chains-top``). The
placement's hop estimate (``make hops GRADE=1ghz``, ideal clocks, budgets
by kind of hop) left 3 of its 26 hops under the 117 ps share, the worst S1
to S3 at -4.7 ps with 595 ps of band wire estimated before repair; the
routed flat timing meets that hop by +186.4 ps.

The trunk missed one balance target in this layout: on sign-off's
parasitics the slice pins spread 12.3 ps (limit 10 ps), the western slices
at 305.9 ps and S5 at 293.6 ps, while every stop's ring registers lay within
9.3 ps of their slices (``make clock-balance``). The trunk is routed by the
global router under a layer range, and its wires took longer detours in
the west of this layout than in the 900 MHz one. This is the first try;
trimming the taps from the routed arrivals is open.

4. The 900 MHz part with the port change and the trunk
======================================================

Run r25 is the 900 MHz part built from the RTL with the L2 port change
(freeze at 4febb02) and with the trunk as the default (commit 7488260).
The slice's synthesis, layout and views came out byte-identical to r22's,
because the change touches only the L2 stop. ``make signoff`` ran the
slice's whole run with ``--record`` at bf0bbfe and the top's at b4d0b73,
on 6 and 12 cores beside other runs (62 and 69 minutes); both ended in
``SIGNOFF PASS``, with 27 and 29 checks passed. The commits between the
two change only settings of the 1.0 GHz grade, its configurations and
documents. The top's run started after the grade's slice settings had
been merged, and make rebuilt the 900 MHz slice and top for the changed
scripts: the slice's DEF and views came out byte-identical to r22's again,
and the top's netlist, placement, tree and routed DEF and netlist
byte-identical to the build before. The slice's GDS, restreamed with a new
date in its structure records, was restored to the bytes that the slice's
whole run had read (a date rewritten in a copy until its SHA-256 matched
the run's record), so that the top's levels check compared the file that
the slice run signed off.

==============================================  ===============  ===============
Figure (top)                                    r22              r25
==============================================  ===============  ===============
setup / hold, sign-off                          +8.2 / +7.2 ps   +99.0 / +5.6 ps
flat timing, setup / hold                       +22.9 / +4.3 ps  +105.3 / +1.0 ps
worst hop, setup / hold (flat)                  +145.6 / +17.2   +208.5 / +17.9
clock latency / skew, sign-off                  578.9 / 28.7 ps  487.1 / 46.7 ps
slice pin spread / stops against slices (SS)    20.4 / +5.7 to   9.1 / -8.0 to
                                                +9.9 ps          +5.4 ps
clock / sequential / combinational power        3.77 / 6.82 /    4.59 / 6.80 /
                                                7.82 mW          8.49 mW
whole power                                     341.3 mW         342.8 mW
cell area                                       7,849.0 um2      8,147.1 um2
placed / routed cells                           45,449 / 48,356  45,004 / 48,945
hold buffers (input ports)                      1,540 (451)      1,051 (698)
SLVT share                                      1.76%            2.28%
static drop VDD / VSS                           0.494 / 0.516%   0.505 / 0.516%
mutants caught, all / control                   96.7 / 75%       96.7 / 80%
==============================================  ===============  ===============

The own checks on the routed netlists all passed (``make -k
signoff-checks``, 8 minutes): floorplans, chains, SLVT share, IR sum at
1.25 times the workload (0.96% VDD, 0.98% VSS), the four-state reset run
(13 of 13), scan flush through all 72 chains, memory BIST with a fault in
every macro and in one macro, the interconnect test on all 24 links and
with a stuck link bit, the sequence with one wrong step, and flat timing
in every mode.

Given up against r22: the top's hold slack fell from +7.2 to +5.6 ps. The
worst end is now the path from scan_in[5] to the first flop of chain 5
(``u_l2_stop.l2_fill_credit``), which placement's stitching moved with the
L2 stop's new logic, and which hold repair leaves at its 6 ps margin on
estimated wires. Flat timing's worst hold is +1.0 ps at FF, also on a scan
input path. The fill port register's data inputs now reach D pins with no
multiplexer, which took the input ports' hold buffers from 451 to 698.
Logic power rose by 1.46 mW: the trunk's leaf trees (754 BUFx12f, against
236 in the stock tree) and the hold and repair cells.

5. The grade's top signed off
=============================

``make signoff-top GRADE=1ghz SIGNOFF_JOBS=12`` ran the whole sign-off of
``ischia_tl15_1ghz`` with ``--record`` at commit c0eebb6, on the layout of
section 3 (aadf6f7) and the grade's slice run of section 2. It ended in
``SIGNOFF PASS`` with 29 checks passed in 68 minutes (drc last, at 4,094 s,
on 453 of the die's 2,265 windows).

.. code-block:: text

   PASS  slack        120 of 120 items passed, 1019 s
   PASS  power        5 of 5 items passed, 1785 s
   PASS  ir           2 of 2 items passed, 2383 s
   PASS  drc          3 of 3 items passed, 4094 s
   SIGNOFF PASS ischia_tl15_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's slack by mode and corner for both levels of the grade (the
slice from its whole run at fa9a3c0, the top from this one), setup / hold:

================================  ===============  ===============  ===============
Mode, level                       SS               TT               FF
================================  ===============  ===============  ===============
func, capture, mbist, extest:     +17.3 / +6.1 ps  +34.4 / +8.1 ps  +35.3 / +5.0 ps
slice
shift: slice                      +930.1 / +6.1    +934.4 / +8.1    +935.3 / +5.0
func, capture, mbist, extest:     +32.4 / +26.3    +127.6 / +15.5   +175.9 / +8.1
top
shift: top                        +400.5 / +26.3   +531.2 / +15.5   +601.9 / +8.1
================================  ===============  ===============  ===============

The four modes at the functional period give the same figures, since they
keep the same budgets and differ only in held test pins. Cells by unit
(``make cells-by-unit GRADE=1ghz``, routed netlists): the slice holds
25,753 cells (tag pipeline 5,703, ring stop 5,600, response injector
4,139, wrapper 2,993, request queue 2,447, MSHR 1,237, the rest under
1,000 each, clock tree 320), and the top 48,581 (client stops 28,556,
6,819 to 7,337 each; L2 stop 8,279; test controller 1,055; the slices'
port cells 6,632; clock tree 968). The grade's power by component under the
all-clients hit workload, from the two whole runs (the top's memory figure
is the eight slices at their whole power, so the slices' memories are
counted there again):

===========================  ===================  ===================
Component                    slice (r26, 1.0 ns)  top (r26, 1.0 ns)
===========================  ===================  ===================
clock network                1.42 mW              4.84 mW
sequential                   3.18 mW              7.51 mW
combinational                2.36 mW              8.56 mW
logic, the three above       6.96 mW              20.91 mW
memories / slices            38.62 mW             364.61 mW
standard-cell and memory     1.15 mW              0.07 mW
leakage (within the above)
whole level                  45.58 mW             385.52 mW
static drop VDD / VSS        0.294 / 0.296%       0.559 / 0.583%
===========================  ===================  ===================

The own checks of the grade (``make -k signoff-checks GRADE=1ghz``, 8
minutes) passed after one fix: the IR sum refused the grade's pair of
reports, since it expected the 900 MHz configuration names. It now takes a
slice and a top report of one grade and refuses a mixed pair (tried by hand
with the 900 MHz slice report and the grade's top report). The sum at 1.25
times the workload reads 1.07% VDD and 1.10% VSS (limit 3%). Floorplans,
chains (820 to 821, 1,536 to 1,537 flops), SLVT share (16.15%, 4.32%), the
four-state reset run (13 of 13 outputs known), scan flush through all 72
chains, memory BIST of all 64 macros with a fault in every macro and in one
macro, the interconnect test of all 24 links and with a stuck link bit, the
sequence with one wrong step, and flat timing in every mode (setup +32.4,
hold +3.5 ps; worst hop +136.4 ps setup S6 to C3, +16.4 ps hold S1 to C0)
passed on the routed netlists and the two runs' parasitics.

6. Release 1.2
==============

Release 1.2 is commit 5af05e1. A clean clone there, given the build
folder of the whole runs, rebuilt nothing with ``make`` or ``make
GRADE=1ghz``. ``make signoff-release`` of the two grades ran side by side
on 8 cores each (158 minutes for each pair of runs):

.. code-block:: text

   SIGNOFF PASS ischia_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ischia_tl15: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ischia_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ischia_tl15_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each record check compared every figure with ``runs/signoff.csv`` (23 of
23 at the slices, 24 of 24 at the tops). ``make -k signoff-checks``, for
each grade in the same clone on the release runs' output, passed in 9
minutes each, with the figures of sections 4 and 5 (flat timing +105.3 /
+1.0 ps and +32.4 / +3.5 ps, worst hops +208.5 / +17.9 ps and +136.4 /
+16.4 ps, IR sum 0.96 / 0.98% and 1.07 / 1.10%). The two hand-offs were
packed there from the release runs (MANIFEST at 5af05e1, runs r25 and
r26). The whole runs were not repeated at 5af05e1, because no input of
either layout changed after them, and the build was not redone from an
empty folder.
