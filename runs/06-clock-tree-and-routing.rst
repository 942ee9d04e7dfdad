=======================================================
Runs r11 to r15: clock tree, routing and first sign-off
=======================================================

1. Flow
=======

Both levels now go from placement to GDS in three stages and a stream-out.
The clock tree stage builds the tree with a bound on skew, reads the
constraints again so that port budgets count from the mean clock arrival, and
repairs setup at SS and hold at FF in one session, with a hold margin of 6 ps
for the loss that flat timing shows. The route stage repairs on global routes,
fills every row, routes in detail and makes one repair round on extracted
wires where slack misses. The finish stage checks and extracts, and writes the
database, DEF, netlist and SPEF. The slice's views are written from the routed
slice, one corner a session.

The slice's eight memories are taken off the clock net before the tree and
each is then clocked by a copy of its nearest leaf buffer, fed from the same
branch. Hung on the leaf itself, a memory slowed that leaf's 64 registers by
up to 40 ps (setup skew 97.8 ps against 69.5 ps with the copies).

2. Slice
========

The table gives the figures of each run at SS for setup and FF for hold, in
ps. Cells leave out taps, fillers and decaps. Global routing left no edge
short of tracks in any run (15 edges over the adjusted capacity, all with
free tracks), and detailed routing and the antenna check ended clean.

=====  ====================================  ========  =========  ======  =======
Run    Netlist and change                    Stage     Setup      Hold    Cells
=====  ====================================  ========  =========  ======  =======
r11    unscanned, MSHR depth 16              tree      +2.6       +6.0    32,566
r11                                          final     +11.2      +7.9
r12    scanned                               final     -19.3      +4.3    33,879
r13    MSHR depth 8, port buffers,           tree      -9.6       +6.1    30,695
       scan enable tree
r13                                          final     -10.8      +8.5    31,341
r15    port buffers kept, current            tree      -2.6       +6.0    31,575
       constraints
r15                                          final     -3.1       +8.6    31,920
=====  ====================================  ========  =========  ======  =======

In r13 the flow's worst paths are the eight scan outputs (-10.8 ps). Each
chain ends in a lockup latch that opens on the falling edge, and the output
delay of 40% of the period leaves it about 80 ps to reach the pin::

    scan_out[6] (output)                  779.97  792.01  -12.03 (VIOLATED)
    ring_ccw_out_flit[55] (output)        399.54  403.97   -4.43 (VIOLATED)
    u_ring_stop.ring_flit_q[1][92]$_SDFF_PP0_/D  1206.04 1207.95   -1.91 (VIOLATED)

Sign-off times the latch with its transparency and does not fail these
outputs.

3. Sign-off of the slice
========================

Run r12 was the first whole sign-off run. Its gate-level and RTL checks
compared a netlist with RTL that had changed during the run, so only its
layout and timing figures count. Run r13 was taken on a consistent checkout.
The table gives the main figures.

======================  ==========  ==========
Figure                  r12         r13
======================  ==========  ==========
setup slack (ns)        -0.0131     -0.0018
hold slack, FF (ns)     +0.0060     +0.0082
clock skew (ns)         0.0274      0.0176
clock latency, SS (ns)  0.153       0.155
clock slew (ps)         37.0        38.8
port skew (ns)                      0.0086
IR drop (%)             0.58        0.575
power (mW)              48.5        47.7
DRC, router markers     0, 0        0, 0
placed cells                        31,341
======================  ==========  ==========

The checks that fail in r13 on their own items are these::

    OPEN  slack        fail setup/func/SS: -0.00179 ns (at least 0), ring_ccw_in_flit[137]
                       to u_ring_stop.ring_flit_q[1][4]$_SDFF_PP0_/D; 2 of 13358 endpoints miss
    OPEN  electrical   fail port_buffers: 12 ports meet logic with no buffer or pad between:
                       ring_ccw_in_flit[134], ring_ccw_in_flit[135], ... and 7 more
    OPEN  ir           fail drop/VDD: 0.575 % (at most 0.4), 4.02 mV at
                       u_core.u_tag_pipeline.g_way[0].u_tag_ram.u_ram (77.191, 37.968)
    OPEN  gatesim      fail synth/test=workload: fails from seed2, seed3, ones: cycle 1:
                       L2 request for line 3e57cfedb carries tag cc of another slice
    FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught
    OPEN  structure    fail unread_input: test_mode

The other failures are rows of the pending list under which nothing fails
any more (antenna, placement, size, grid, lvs, macros, equiv, rtl, crossings,
routing, parasitics, corners, drc, power, clocks, sdc, constrained,
exceptions).

In r12, 99 scan enable pins broke the slew limit (0.366 ns against 0.32) and
161 ports met logic without a buffer. The scan enable is held by case
analysis, which keeps its net out of electrical repair, so r13 frees it for
that repair alone. Port buffers were added ahead of the tree, but setup
repair took out 12 of them again. The clock tree stage now keeps them through
the router's own setting.

The gate-level failure comes from a random start state: the synthesized
netlist fails the same way, so it is not a layout fault.

4. Top
======

Run r13 took the top to GDS on the r13 slice views. The figures are those of
the slice table.

=====  ========  =========  ========  =======  ========
Run    Stage     Setup      TNS       Hold     Cells
=====  ========  =========  ========  =======  ========
r13    place     +10.2      0.0       +18.8    61,480
r13    tree      -211.5     -12,094   +6.1     61,586
r13    global    -238.3     -14,031   +7.0     82,156
r13    final     -172.3     -10,988   +11.5    82,218
r14    tree      -210.3     -12,333   +6.3     63,562
r14    global    -176.7     -9,620    +8.2     65,610
r14    final     -180.7     -8,653    +11.4    65,731
r15    tree      -194.8     -11,448   +6.0     59,750
r15    global    -175.4     -8,056    +6.2     62,220
r15    final     -138.1     -6,692    +8.9     62,483
=====  ========  =========  ========  =======  ========

The tree of ``core_clk`` has 13 levels and 13,446 sinks, with latencies of
362 to 531 ps, and places the slice pins about as much earlier as the slices'
views give for their own trees (155 ps). By the timer the registers lie
104 ps apart. Repair on global routes added 21,596 buffers on 17,744 nets,
most of them cures of nets over the slices that switching neighbours could
disturb, which no limit asks for. Run r14 turns these cures off and keeps the
port buffers: repair on global routes then added 2,048 cells, and the routed
top has 16,487 cells fewer than r13. The top's worst paths in the flow are now
the scan outputs of the slices, which reach the top's scan outputs through the
band with 40% of the period left to the tester.

An earlier top run (r12, not in the table) left the scan enable free through
timing repair. Its paths into 13,000 scan enable pins missed by up to 797 ps
at the functional period, and repair chased them. The enable is now freed for
electrical repair only.

5. Sign-off of the top
======================

The top's first whole run (r13) read the r13 slice views and GDS. The checks
that fail on their own items are these::

    OPEN  lvs          fail gds/cells: 8 cells differ between the GDS and the database:
                       u_slice1 (ischia_slice) is not at its place in the GDS, ...
    OPEN  slack        fail setup/func/SS: -0.10966 ns (at least 0), client0_req_valid to
                       u_client0.port_addr_q[22]$_DFFE_PP_/D; 47 of 30159 endpoints miss
                       fail output_setup/func/SS: -0.12382 ns (at least 0), u_slice5/scan_out[0]
                       to scan_out[48]; 64 of 738 endpoints miss
                       fail hold/shift/SS: -0.3966 ns (at least 0), u_cfg_bridge_cfg.request_data[9]
                       to u_cfg_bridge_core.inject_flit[9]; 49 of 30149 endpoints miss
    OPEN  drc          fail rule/GATE.ACTIVE.EX.2: 53018 of 'Min. horizontal extension of ACTIVE
                       ...' at (866.96, 114.01) in ischia_tl15; 1,040,154 markers in all
    OPEN  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    OPEN  power, ir    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout,
                       with a power above zero
    OPEN  size         fail cells: 49010 cells (at most 48000), buffers and ties aside
    OPEN  gatesim      fail synth/test=workload: fails from seed1, seed3, ones: cycle 1:
                       L2 request for line 2f685aae3 carries tag ac of another slice

The mirrored slices were streamed a slice width west of their places: the
slice's LEF names a FOREIGN cell, and KLayout placed it by that cell's empty
outline. Each overlapped its western neighbour, which gave the front-end DRC
markers. The stream now places every macro by its LEF outline. The hold miss
in shift mode lies between ``cfg_clk`` and ``core_clk``, which the tester runs
as one clock there: the ``cfg_clk`` tree reaches its registers in 93 ps and
the ``core_clk`` tree in up to 531 ps. The power and drop checks can't run
while the top's limits give power to memories that lie inside the slice.

Run r15, the flow of r14 on a later checkout, was checked for
layout, timing and electrical rules only
(``--only lvs,electrical,slack``). LVS passed, with the slices traced to their
pins. Register-to-register setup now meets at every corner, and hold at FF in
the functional mode meets by 9.0 ps. What is left::

    fail output_setup/func/SS: -0.1097 ns (at least 0), u_slice4/scan_out[6] to scan_out[46];
         64 of 738 endpoints miss
    fail hold/shift/SS: -0.36613 ns (at least 0), u_cfg_bridge_cfg.request$_DFFE_PP_/QN to
         u_cfg_bridge_core.u_sync.stage_q[0]$_DFF_P_/D; 49 of 27333 endpoints miss
    fail slew/func/SS: 2 pins over; worst scan_enable_leaf_383/A 0.3222 ns (at most 0.32)

6. Not checked
==============

The top's DRC was not run again after the stream was mended, and the r15
slice had no whole sign-off run of its own, so the top's levels check still
reads the r13 slice run. Flat timing of the ring hops on routed netlists
(``make hops``) was not run. Static IR drop at the top, with
the bumps as sources, was not run in the flow. The memories have typical views
only, so every path that touches them is an estimate.
