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

=========================  ============  ============  ============  ============
Figure                     Slice r18     Slice r20     Top r18       Top r20
=========================  ============  ============  ============  ============
Power, workload (mW)       47.87         @SP@          416.46        @TP@
of which clock (mW)        2.72          @SPC@         5.81          @TPC@
of which sequential (mW)   7.41          @SPS@         14.27         @TPS@
Static drop, worst rail    0.247%        @SIR@         7.11%         @TIR@
Clock skew (ps)            11.9          @SSK@         24.0          @TSK@
Setup, worst (ps)          +7.0          @SSU@         +3.5          @TSU@
Hold, worst (ps)           +8.4          @SHO@         +8.6          @THO@
=========================  ============  ============  ============  ============

The top's r18 power and drop come from an ``--only power,ir`` run on the r18
layout once the locked limits were changed; the top's power counts each
slice copy with its own run's power. Memory power and the drop rest on the
kit's typical-only memory views and are estimates.

3. Placed cells
===============

@CELLS@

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

@FREEZE@

7. Sign-off
===========

@SIGNOFF@

8. ECO stage
============

A scripted ECO stage on the routed database (``make slice-eco``,
``make top-eco``, used with ``ECO=1``) was added and tried on a copy of the
r18 slice: with the default margins it changed nothing, and with a 15 ps hold
margin it lifted hold at FF from 8.6 to 16.9 ps with 1,254 buffers and no
route DRC. @ECO@
