===================================================================
Runs r19 and r20: functional clock gates, the top's grid and DRC
===================================================================

1. What changed and why
=======================

Run r18 (commit f5a25b0) took both levels to GDS with no functional clock
gate: every enabled register was a flop with a feedback multiplexer, and the
slice admitted test_mode as an unread input. The statement of work asks for
full scan with functional clock gates overridden in test, so the RTL freeze
was lifted for this change alone. Three other misses of r18 were fixed at
their cause in the same rounds:

- The top's DRC broke M4.W.3 at the slice's via from its M5 straps down to
  each tag memory's M4 supply rail (section 4).
- The top's static drop was 7.1% on VDD and 6.2% on VSS once the locked
  limits let its power and IR checks run (section 5).
- The top's levels check ran while the slice's run was still writing.

The RTL is frozen again at 8b14c73 (section 6).

2. Clock gates
==============

The gates sit behind ``ischia_clock_gate``, the wrapper around the kit's ICG
cell, with test_mode as test enable. The banks, their enables and the banks
that keep their multiplexers are listed in the specification's section on
clock gates. Per level, from the synthesized netlists:

==========================  ===========  ===========  ===========  ===========
Figure                      Slice r18    Slice r20    Top r18      Top r20
==========================  ===========  ===========  ===========  ===========
Clock gates (ICG cells)     0            73           0            83
Flops behind gates          0            4,837        0            7,764      
Flops                       6,567        6,567        12,351       12,351
Share of flops gated        0%           73.7%        0%           62.9%      
Synthesized cells           28,353       21,695       45,672       33,483
==========================  ===========  ===========  ===========  ===========

The slice's 73 gates are 69 in its own units and 4 in its ring stop (two
inject entries a direction, 608 flops); the top's 83 are 63 in the client
stops, L2 stop, configuration node and bridges (6,132 flops) and 20 in the
five ring stops of the client and L2 stops (1,632 flops). The synthesized cells
fall by 23% at the slice and 27% at the top, mostly enable multiplexers.

Layout, at SS for setup and FF for hold, ps (the flow's own figures):

=======  ======  ========  ========  =======  ==========  ============
Run      Level   Stage     Setup     Hold     Cells       Hold buffers
=======  ======  ========  ========  =======  ==========  ============
r18      slice   final     -2.2      +8.6     32,009      398
r19      slice   final     -24.7     +7.9     28,096
r19      slice   final     -14.2     +8.4     28,439
r19      slice   final     +9.2      +8.6     27,580      2,919
r20      slice   place     +26.4     -1.9     23,942
r20      slice   tree      +3.8      +6.4     25,205
r20      slice   final     +12.7     +8.0     26,115      1,081
r18      top     final     +1.4      +9.1     63,598      4,617
r19      top     final     +21.4     +8.8     57,263      11,256
r20      top     place     +84.6     -5.5     44,497
r20      top     tree      +0.9      +7.2     47,277
r20      top     final     +0.4      +11.5    50,907      4,606
=======  ======  ========  ========  =======  ==========  ============

Each r19 line is a rebuild after the fix named below.

- First gated slice (01009a6): -24.7 ps on every scan_out. The end lockup
  latch of each chain took the clock of the chain's last flop, which stood
  behind a gate, two buffer levels later than the registers that the
  port's budget counts from. The latch now takes the clock ahead of the
  gates (8001a4c): -14.2 ps, the latch then on one of the tree's latest
  leaves.
- The latch moves one tree level up after the tree is built, still within
  the clock check's window around the mean arrival, and the ring stop's
  inject entries are gated (c1bc10a): +9.2 ps.
- A trial sign-off of that slice (``--only``, not recorded) failed
  equivalence: five of the memories' clock pins differed from the
  synthesized netlist. The tree stage gives each memory a copy of its
  nearest leaf buffer, and four of those leaves were now behind a clock
  gate, so the memory would have been clocked only while that gate was
  open. The memories now take the nearest ungated leaf (7f66fa7).
- Hold buffers rose from 398 to 2,919 at the slice and from 4,617 to 11,256
  at the top, about 5,100 of the top's chains of them ending at a scan input:
  chains stitched by place alone stepped between gated and ungated branches
  of the tree at almost every flop, and each step is a shift path across up
  to some 180 ps of skew. The flops behind one gate now run together on a
  chain (f6b66ca), which left 1,081 and 4,606.
- The top's r19 trial sign-off found an array written under several gated
  clocks (the client stops' eject buffers, the L2 stop's miss queue and fill
  buffer) left as a memory in the RTL as sign-off's RTL check reads it. Each
  gated entry is now a register of its own (8b14c73).

Sign-off figures, r18 against r20:

========================  =========  =========  =======  =======
Figure                    Slice r18  Slice r20  Top r18  Top r20
========================  =========  =========  =======  =======
Power, workload (mW)      47.87      40.47      416.46   342.00
of which clock (mW)       2.72       1.25       5.81     3.70
of which sequential (mW)  7.41       2.36       14.27    6.79
of which macros (mW)      34.83      34.81      382.95   323.74
Static drop, worst rail   0.247%     0.267%     7.11%    2.88%
Clock skew (ps)           11.9       50.9       24.0     36.1
Setup, worst (ps)         +7.0       +17.8      +3.5     +16.2
Hold, worst (ps)          +8.4       +7.5       +8.6     +11.5
========================  =========  =========  =======  =======

The top's r18 power and drop come from an ``--only power,ir`` run on the r18
layout once the locked limits were changed; the top's power counts each
slice copy with its own run's power, so the top's macro figure is the eight
slices. The gates took 54% of the slice's clock power and 68% of its
sequential power; the slice's power fell by 15% and the top's by 18%. Memory power and the drop rest on the
kit's typical-only memory views and are estimates.

3. Placed cells
===============

Run r20 placed 23,942 cells a slice and 44,497 at the top, 236,033 in all (first written here as
235,033, a sum 1,000 short)
against r18's 304,844 and the statement of work's estimate of 216,000 (9%
over). The specification's section on cells by unit gives the routed cells
of each unit at both levels (``make cells-by-unit``). The top's placement
density map is in ``runs/images/ischia_tl15_density.png`` and the slice's in
``runs/images/ischia_slice_density.png``.

4. Top DRC: the tag memories' rail vias
=======================================

The slice's grid joined each tag memory's M4 supply rail (0.096 um tall) to
its M5 straps with the via rule's default via, whose M4 enclosure fills the
crossing: 0.216 x 0.096 um. The memories' layout is an empty cell, so at the
top the enclosure stands alone, and its 96 nm edge is an even multiple of
the 24 nm minimum width (M4.W.3, 1,280 markers in the 477 windows that r18's
run drew). The grid script now replaces every such via, by construction,
with one row of cuts inside an M4 enclosure three minimum widths (0.072 um)
tall, centred on the rail, and counts them: every tag rail crossing must
hold exactly one via of the new kind. The count runs once before the swap,
where it must find every crossing without one::

    pdn: tag memory rail crossings 1088, vias of the new kind 1088, swapped 1088, crossings without one 0

5. Top power and IR
===================

With the locked limits changed, the top's power and IR checks ran on the
r18 layout: 416.46 mW, and a drop of 7.11% on VDD (49.8 mV, at slice 2) and
6.16% on VSS, against 2.0%. The M8 and M9 meshes had one strap of each rail
under each row and column of its bumps, 50 um apart, and VDD had two rows of
bumps on the 142.56 um die, at 55.4 and 105.4 um, so the south half of every
slice drew its current through 40 to 50 um of M7. Trial analyses of the r18
layout with each slice at 47.87 mW (not sign-off runs; the router's own drop
analysis with sign-off's layer resistances) gave:

=====================================================  =======  =======
Grid and bumps                                         VDD      VSS
=====================================================  =======  =======
r18: straps 50 um apart, three points a bump           7.69%    2.73%
straps 10 um apart, three points a bump                3.75%    2.19%
straps 10 um apart, points every 2 um under a 16 um    3.49%    2.13%
pad
straps 7.14 um apart, same pads                        2.60%    1.77%
straps 10 um apart, three rows of bumps a rail         1.28%    0.79%
=====================================================  =======  =======

The grid now carries five straps of each rail per bump pitch on M8 and M9,
and the bump lattice is placed so that both rails have three rows (VDD at
8.8, 58.8 and 108.8 um). The sign-off configuration's bump list is generated
from the grid settings and the floorplan's outline, and the top's sign-off
target refuses a list that does not match the floorplan; that check failed
once as it should, on the r18 outline's list against the r19 floorplan,
whose die had shrunk with the slice.

6. RTL freeze
=============

The RTL is frozen again at 8b14c73, with the reason above; the
specification's section on RTL freeze gives the r20 outline. The slice's
width followed its smaller synthesized area: 172.584 um against r18's
182.088 um, at 54.4% utilization after the floorplan. The die is 1,506.384 x
142.560 um (214,750 um2), within the goal of 225,600 um2.

7. Sign-off
===========

The slice's whole run (``--record``, 6 threads, 69 minutes) passed::

    PASS  setup/func/SS    0.017808 ns (at least 0), ring_cw_in_flit[146] to u_ring_stop.ring_flit_q[0][63]$_SDFF_PP0_/D
    PASS  hold/func/FF     0.007522 ns (at least 0), u_wrapper.cw_out_update_q[93]$_SDFF_PP0_/QN to u_wrapper.cw_out_update_q[81]$_SDFF_PP0_/SI
    PASS  setup/shift/SS   4.5338 ns (at least 0), core_rst_n to ...
    PASS  drop/VDD         0.26514 % (at most 0.4)
    PASS  drop/VSS         0.26714 % (at most 0.4)
    PASS  lines            99.217 % (at least 90), 760 of 766 covered
    PASS  branches         99.388 % (at least 90), 325 of 327 covered
    PASS  all              96.667 % (at least 85), 29 of 30 caught
    PASS  control          95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    PASS  drc              ran 258 rules; the deck ran on 44 of the die's 216 windows
    SIGNOFF PASS ischia_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The capture, mbist and extest modes read the same worst paths as func at
each corner. The slice's survivors are a response direction constant
(mutant 10), which changes no direction for any client mask, and the reset
term of one ring stop inject entry's gate enable held low (mutant 105), whose
entry is read only behind its valid bit.

The top's whole run (``--record``, 12 threads, 84 minutes), started after the
slice's had ended, failed IR alone::

    PASS  setup/func/SS    0.016197 ns (at least 0), l2_fill_data[57] to ...
    PASS  hold/func/FF     0.011515 ns (at least 0)
    PASS  drc              ran 258 rules; the deck ran on 453 of the die's 2265 windows
    PASS  power            342 mW on the run test=workload, mode func, corner TT
    FAIL  drop/VDD         2.6804 % (at most 2), 18.8 mV at u_slice1 (269.988, 59.784)
    FAIL  drop/VSS         2.8797 % (at most 2), 20.2 mV at u_slice2 (452.58, 59.4)
    PASS  lines            99.299 % (at least 90), 1275 of 1284 covered
    PASS  branches         96.545 % (at least 90), 531 of 550 covered
    PASS  all              96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  control          75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
    PASS  levels           build/signoff/ischia_slice/report.json says PASS
    PASS  die_area_um2     2.1475e+05 (at most 2.256e+05)
    SIGNOFF FAIL ischia_tl15 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The drop's cause, read from the analysis's currents: it draws each slice's
40.47 mW at one node on each of the slice's M6 supply pin straps, at the
slice's centre, and each strap carries about 1.4 mA each way over the 5 to
6 um of M6 (1.32 ohm/um) to the nearest M7 strap, about 11 mV of the 18.8.
Trial analyses of the same layout (the analysis program that sign-off runs,
with its layer resistances; not sign-off runs) gave:

================================================  ======
Change                                            VDD
================================================  ======
none (reproduces sign-off)                        2.67%
M6 lossless                                       0.30%
M7 lossless                                       2.21%
M8 and M9 lossless                                1.41%
V6 lossless                                       2.64%
V7 and V8 lossless                                2.52%
M7 straps at 5.4 um                               2.16%
M7 straps at 3.6 um                               1.99%
M7 straps of the slices' grid at each centre      2.34%
================================================  ======

The item is listed in ``signoff/pending``; the next attempt needs more V6
cuts and M7 straps over the slices, or wider M6 supply pins in the slice,
and both levels again. The layout program's own drop analysis, which spreads
a block's current over all its pin nodes, read 1.14% on VDD and 0.70% on
VSS on the same layout; it is not the sign-off figure.

With the top's figure over, ``make check-ir-sum`` fails::

    VSS         0.2671%       2.8797%  3.1468%  3.9336%    3.0%
    FAIL VDD: 3.6819% at 1.25 times the workload's power is over 3.0%
    FAIL VSS: 3.9336% at 1.25 times the workload's power is over 3.0%

Flat timing on the routed netlists and sign-off's parasitics
(``make flat-timing-routed``), each mode and corner in a session of its own::

    mode     corner  core_clk scan_en test_mode  setup WNS  hold WNS
    func     SS        1111.0       0         0       27.1      13.1
    func     FF        1111.0       0         0      222.1       7.5
    shift    SS       10000.0       1         1      476.2      13.1
    shift    FF       10000.0       1         1      716.1       7.5
    capture  SS        1111.0       0         1       27.1      13.1
    capture  FF        1111.0       0         1      222.1       7.5
    mbist    SS        1111.0       0         0       27.1      13.1
    mbist    FF        1111.0       0         0      222.1       7.5
    extest   SS        1111.0       0         0       27.1      13.1
    extest   FF        1111.0       0         0      222.1       7.5

All 24 hops meet; the tightest is the clockwise hop from slice 1 to client 0,
+125.0 ps of setup (capture, SS) and +28.0 ps of hold (func, FF). The hop
table is in ``build/checks/flat_timing/summary.rpt``.

Own checks on the r20 layouts and netlists: floorplan and chains (slice 8
chains of 820 to 821 flops, top 1,536 to 1,537), SLVT share (slice 11.84%,
top 0.55%), the four-state reset run of the routed netlists (13 control
outputs known), scan flush of all 72 chains, memory BIST of all 64 macros
played from the test-mode setup sequence (22 s, and the coupling fault in
every macro flagged), the interconnect test (17,808 link bits, 126 s), the
stuck link bit named (116 s) and the copy of the sequence with a short wait
refused: all pass. The IR sum fails, as above.

8. ECO stage
============

A scripted ECO stage on the routed database (``make slice-eco``,
``make top-eco``, used with ``ECO=1``) was added and tried on a copy of the
r18 slice: with the default margins it changed nothing, and with a 15 ps hold
margin it lifted hold at FF from 8.6 to 16.9 ps with 1,254 buffers and no
route DRC. It was not used in r20: both levels met setup and hold at
sign-off without it.
