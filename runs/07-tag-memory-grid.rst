===============================================================
Run r16: tag memory straps, slew margin and sign-off of the RTL
===============================================================

1. Flow
=======

Run r16 takes the current RTL and constraints through both levels to GDS.
The slice netlist is the one of r14 and r15 (refused-miss list, stops with
fewer stored bits). The top is synthesized again on the new slice views and
reads the constraints that keep the bridge crossings bounded in shift mode and
give the top's scan outputs 10% of the period outside shift. Two settings
changed, the slice's grid over the tag memories and the top's slew margin.

2. Slice power grid
===================

The r13 sign-off read its worst static drop at the tag memory of way 0. The
drop map of that run shows every other part of the slice at 1.5 mV or less,
and the four tag memories at 3.0 to 4.0 mV. Sign-off's power run gives each
tag memory 3.15 mW, five times the plan's 0.6 mW, and that current enters a
14.6 x 6.0 um block through eight M4 rails 0.096 um wide. The core's M5
straps, 0.12 um at a 2.16 um pitch, gave those rails six two-cut vias each,
and the two middle columns carried nearly 60% of the current. The drop built
in the thin rails and their vias, not in the straps above them.

The tag memories now have a macro grid of their own with M5 straps of
0.216 um at a 0.864 um pitch, which replace the core's straps over them and
join the M4 rails and the core's M6 straps. The data memories keep the core's
straps. Variants were judged by the static drop solver on the grid stage
alone, with the r13 instance powers, before the route. The table gives the
worst drop of each.

========================  ==========  ==========
M5 over the tag memories  VDD (%)     VSS (%)
========================  ==========  ==========
0.12 at 2.16 (r13)        0.571       0.580
0.12 at 1.08              0.497       0.501
0.12 at 0.756             0.394       0.394
0.12 at 0.54              0.332       0.335
0.216 at 1.08             0.317       0.334
0.216 at 0.864 (r16)      0.245       0.247
========================  ==========  ==========

The straps take 58% of M5 over the tag memories only. Global routing left 3
edges over the adjusted capacity, all with free tracks (5 in r15), and
detailed routing ended with no markers. Sign-off on the routed slice::

    PASS  drop/VDD   0.24486 % (at most 0.4), 1.71 mV at u_core.u_tag_pipeline.g_way[0].u_tag_ram.u_ram (78.703, 37.968)
    PASS  drop/VSS   0.24671 % (at most 0.4), 1.73 mV at u_core.u_tag_pipeline.g_way[0].u_tag_ram.u_ram (78.703, 37.584)

3. Slice timing
===============

The table gives the flow's figures at SS for setup and FF for hold, in ps.
The flow's worst paths are still the scan outputs behind their lockup
latches, which sign-off times with the latch's transparency.

=====  ==============  =========  =======  ======  =======
Run    Stage           Setup      TNS      Hold    Cells
=====  ==============  =========  =======  ======  =======
r15    final           -3.1       -22.1    +8.6    31,920
r16    tree            -2.6       -17.4    +6.0    31,575
r16    global          -2.8       -19.8    +7.8    31,864
r16    final           -2.2       -15.6    +8.6    32,009
=====  ==============  =========  =======  ======  =======

Sign-off meets setup by 7.0 ps and hold by 8.4 ps. The two ring inputs that
missed by 1.8 ps in r13 were timed on the older RTL, before the port buffers
were kept through repair. No ECO was needed for them::

    PASS  setup/func/SS  0.007046 ns (at least 0), ring_ccw_in_flit[148] to u_ring_stop.ring_flit_q[1][8]$_SDFF_PP0_/D
    PASS  hold/func/FF   0.008406 ns (at least 0), u_wrapper.ccw_out_update_q[31]$_SDFFE_PP0P_/QN to u_wrapper.ccw_out_cell_q[30]$_DFFE_PP_/SI
    PASS  slew/func/SS   0 pins over; worst u_core.u_tag_pipeline.u_way_state.valid_q[88]$_SDFFE_PP0P_/SE 0.3019 ns (at most 0.32)

4. Top
======

Electrical repair at the top now aims 10% under the slew limit, at the tree
and on global routes. In r15 two scan enable leaves read 0.322 ns at
sign-off against 0.32, while the flow's repair had aimed at the limit itself
on estimated wires. The scan outputs, which missed by 110 ps in r15, now have
the rest of the period outside shift.

=====  ========  =========  ========  =======  ========
Run    Stage     Setup      TNS       Hold     Cells
=====  ========  =========  ========  =======  ========
r15    final     -138.1     -6,692    +8.9     62,483
r16    place     +98.6      0.0       +4.3     58,203
r16    tree      -54.0      -54.0     +6.5     60,370
r16    global    -156.8     -156.8    +6.9     63,097
r16    final     +32.6      0.0       +6.2     63,097
=====  ========  =========  ========  =======  ========

Global routing left 396 edges over the adjusted capacity, all with free
tracks, and detailed routing ended with no markers.

5. Sign-off of the slice
========================

The whole run on the r16 slice was taken on a checkout of the committed
sources with the flow files of this run. The table compares its main figures
with those of r13.

======================  ==========  ==========
Figure                  r13         r16
======================  ==========  ==========
setup slack (ns)        -0.0018     +0.0070
hold slack, FF (ns)     +0.0082     +0.0084
clock skew (ns)         0.0176      0.0119
clock latency, SS (ns)  0.155       0.147
clock slew (ps)         38.8        36.3
port skew (ns)          0.0086      0.0063
IR drop (%)             0.575       0.247
power (mW)              47.7        47.9
DRC, router markers     0, 0        0, 0
placed cells            31,341      32,009
======================  ==========  ==========

Every layout, timing and electrical check passes on its own items, and the
rows of the pending list under them are gone. What fails::

    FAIL  mutants   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    OPEN  gatesim   fail synth/test=workload: fails from seed2, seed3, ones: cycle 1:
                    L2 request for line 3e57cfedb carries tag cc of another slice
                    (and every other test, synthesized and routed alike)
    OPEN  record    runs/signoff.csv has no row for ischia_slice

The gate-level failure is that of r13: the synthesized netlist fails alike,
so it comes from a random start state and not from the layout. A second whole
run with the new pending list and ``--record`` was stopped at the end of the
round, before its constraint audit and mutants had finished. Its other
checks passed, so runs/signoff.csv still has no row for the slice.

6. Sign-off of the top
======================

The routed top was checked for timing, electrical rules, constraints, size,
LVS, structure and crossings only
(``--only slack,electrical,sdc,size,lvs,structure,crossings``), on the r16
slice views and GDS. LVS passed with the slices traced to their pins, and
size, structure and crossings passed. The worst scan enable slew is now
0.295 ns (0.322 ns in r15), and the bridge's hold misses in shift mode and the
scan output misses are gone. One endpoint is left::

    OPEN  slack  fail setup/func/SS: -0.003291 ns (at least 0), scan_in[0] to
                 u_cfg_node.cfg_out_addr[5]$_DFF_P_/SI; 1 of 27343 endpoints miss
                 (likewise in capture, mbist and extest)

Chain 0 begins on a ``cfg_clk`` register of the configuration node, so its
scan input is held to the one-period bound of the crossing from ``core_clk``,
and sign-off starts the input at 1,020 ps: a ``core_clk`` arrival of 576 ps
and 444 ps of input delay. Four repair inverters then leave it 3.3 ps short.
The flow's own timing, which starts the input at the port, meets it by 32.6 ps
or more.

The constraint check (``sdc``) was stopped unfinished at the end of the
round, so the top's constraints are unjudged on this route.

7. Not checked
==============

The top was not checked for DRC, power, drop, clocks, corners or the gate
and RTL comparisons, and its levels check still reads no passing slice run.
No ECO stage was written: the slice met setup without one, and the top's one
miss was found too late in the round for another route and timing run. Flat
timing of the ring hops (``make hops``) was not run on the routed netlists.
The memories have typical views only, so every path that touches them is an
estimate.
