=====================================
Run r24: the top's clock trunk
=====================================

1. Design
=========

Release 1.1 clocks the top with the router's own tree, which reaches the
slices' clock pins through 8 to 16 buffer levels along the 1.5 mm die. Run
r24 builds core_clk's trunk by script instead (``make TOP_TRUNK=1``, from
r22's placement, which is unchanged). A receiver under the port drives a
root at the middle of the eight slice pins, and the trunk branches into
two, four and eight taps 16 um above the slices, one tap over each slice's
pin, with BUFx16f_ASAP7_75t_SL cells and one repeater on each 365 um half.
The horizontal runs are routed on M6 at double spacing. Leaf buffers beside
the taps root the trees of the nearest top registers, and each leaf tree is
padded to the slice's own 186.5 ps of insertion. The specification's
section Top clock trunk gives the levels. The layout is that of 80a8554,
on release 1.1's RTL; run r25 (runs/12-speed-grade-1-ghz.rst, section 4)
is the trunk on the RTL with the L2 port change, signed off whole.

2. Figures
==========

The balance figures are those of ``make clock-balance`` at SS, each arrival
midway between early and late as sign-off counts it. On sign-off's
parasitics (``BALANCE_SPEF``) its mean over the top's registers equals
sign-off's clock_latency figure (579.0 ps for r22). The r22 column comes
from the same script on r22's databases and sign-off parasitics. Hold
buffers are counted by ``make hold-buffers`` on the routed netlists.

=======================================================  ===============  ===============
Figure                                                   r22 (stock)      r24 (trunk)
=======================================================  ===============  ===============
slice pins, clock tree stage                             388 to 401 ps    323 to 325 ps
slice pin spread, clock tree stage                       13.3 ps          2.4 ps
stops against their slices, clock tree stage             +6.8 to +11.9    -8.3 to -1.5 ps
slice pins, routed, flow's extraction                    350 to 369 ps    275 to 279 ps
slice pin spread, routed, flow's extraction              19.1 ps          4.0 ps
slice pins, routed, sign-off's extraction                372 to 393 ps    297 to 300 ps
slice pin spread, routed, sign-off's extraction          20.4 ps          3.1 ps
stops against their slices, sign-off's extraction        +5.7 to +9.9     -8.5 to -0.6 ps
top registers' mean arrival, sign-off's extraction       579.0 ps         482.2 ps
trunk to u_slice0, 697 um (repeated M6 wire: 279 ps)     388 ps           300 ps
setup / hold, clock tree stage (flow)                    +0.1 / +10.1 ps  +11.0 / +10.0 ps
setup / hold, routed (flow, extracted)                   +5.6 / +7.4 ps   +32.2 / +8.2 ps
hold buffers inserted, clock tree stage                  705              655
hold buffers in the routed netlist                       1,540            908
hold buffers at output / input ports                     610 / 451        3 / 442
clock power, TT, flow's estimate at default activity     5.51 mW          7.05 mW
=======================================================  ===============  ===============

Each stop's ring registers against the mean of its ring neighbours (slice
pin plus 186.5 ps), on sign-off's parasitics:

==========  ==========  ==========  ==========
Stop        Neighbours  r22         r24
==========  ==========  ==========  ==========
u_client0   S1, S0      +7.7 ps     -7.1 ps
u_client1   S2, S4      +9.9 ps     -4.9 ps
u_client2   S5, S3      +9.0 ps     -8.5 ps
u_client3   S6          +6.8 ps     -2.0 ps
u_l2_stop   S7          +5.7 ps     -0.6 ps
==========  ==========  ==========  ==========

Sign-off's timing alone (``signoff run signoff/ischia_tl15.toml --only
timing -j 8 --out build/signoff/trunk-top-3``) and the project's flat
timing of the top with the routed slice (``make flat-timing
FLAT_STAGE=routed TOP_SIGNOFF=build/signoff/trunk-top-3``), against r22's
whole sign-off and flat timing:

=================================================  ===============  ===============
Figure                                             r22              r24
=================================================  ===============  ===============
setup slack, sign-off (func SS)                    +8.2 ps          +36.2 ps
hold slack, sign-off (func FF)                     +7.2 ps          +7.8 ps
electrical, sign-off                               pass             pass
clock_latency_ns, sign-off (core_clk, SS)          0.579            0.482
clock_skew_ns, sign-off                            0.029            0.040
port_skew_ns, sign-off                             0.010            0.010
clock_slew_ps, sign-off                            36.9             26.4
worst hop setup, flat (func SS, S5 to C2)          145.6 ps         155.0 ps
worst hop hold, flat (func FF, S7 to L2)           17.2 ps          19.7 ps
whole top setup, flat (func SS)                    22.9 ps          41.9 ps
whole top hold, flat (func FF)                     4.3 ps           3.6 ps
=================================================  ===============  ===============

The worst setup path is still r22's, l2_fill_valid to the fill port
register (fill_entry_q, the enable of its 138 flops), now with 36 ps to
spare. All eight timing checks pass (parasitics, electrical, corners,
slack, exceptions, constrained, clocks, sdc). Sign-off's clock skew rose
from 29 to 40 ps: the leaf trees are padded to the mean, and the builder's
gated branches below them keep their own spread. The worst hold at
sign-off is a shift path into the test port's wrstn_q from client 2's ring
token. In flat timing the worst hold moved
from a slice's wrapper cell to the fill port register's data input from
l2_fill_data[62] (3.6 ps), which sign-off times at 8.6 ps. The trunk's first
routed layout (882b35e, run trunk-top-2) had met setup by only 4.6 ps on
the same path, 22 ps of it lost to hold cells on the shared enable.

3. Causes and fixes
===================

The first trunk used double width and spacing on M6. The router wrote the
wide wires at the least width, as taper without the rule's spacing
(DRT-9973: the kit's cuts can't follow the width), and the four quarters of
the routed trunk came out 310 to 328 ps at the slice pins, 17.7 ps apart,
although their wires were within 2% of one another in length. With double
spacing alone the router keeps the rule, and the flow's extraction put the
pins 2.9 ps apart.

Sign-off's extraction of that layout still put the east half 14 ps behind
the west (16.9 ps of spread, trunk-top-2). The wires' total resistance and
capacitance agreed with the flow's, but the east runs jogged between M6
tracks through more M7 vias (18 resistors against 11 on the first repeater
net, 29 against 15 on a pair net), and sign-off's reduction gave their
drivers a pi model of 1.81 kohm against 1.42. The trunk ran two rows above
the slices, in the band's lowest 4 um, where global routing found the most
horizontal overflow (37 to 54 gcell edges a row against 1 to 30 higher up),
because the slices' ring pins escape there. Raised by 58 rows, the runs
jog less, and an extraction of the new layout by the same commands that
sign-off uses put the pins 3.1 ps apart.

The first trunk with the leaf buffers on the tap nets could not be padded
for the L2 stop: its leaf tree (1,489 sinks, the L2 stop's gated banks
among them) took 207 ps behind the tap, past the slice's 186.5 ps. The leaf
buffers now hang from the pair nets, one tap delay ahead of the slice
pins, and every leaf is then padded up to the target.

The tree builder, given the leaf and gated nets in one call, balanced no
gated branch against its leaf: the top's registers spread from 568 to 727
ps and hold repair took 3,810 buffers. The trees are now built in one call
a level, from the deepest gated nets up, so that each leaf is balanced
against the gated trees standing below it, and hold repair took 655.

The trunk's first layout failed sign-off's electrical check: client 1's
clock gates had moved, and their test_mode branch, behind a small buffer
that setup repair had put in, reached 393 ps of slew at SS against 320. The
flow holds test_mode by case analysis and so never repaired that net. Under
the trunk it is now freed for electrical repair like the scan enable.

The port hold buffers fell from 1,061 to 445. The r22 record traced them
to the 5% derates on the top's long insertion, and the insertion to the
slice pins fell from 388 to 300 ps.

4. What failed or is open
=========================

Clock power rose by about 1.5 mW (28%) by the flow's estimate. The leaf
and gated trees, built net by net, hold 754 BUFx12f cells (616 of them
SLVT) where the router's own tree held 236, and the trunk with its leaf
buffers and pads takes 0.55 mW. Holding the builder to LVT cells made the
L2 stop's leaf 213 ps late against 186.5, and a list of BUFx4 and BUFx8
alone made it 262 ps, so neither was kept. Sign-off's power check, which
gave r22's 3.77 mW at its workload, was not run.

The trunk reaches the farthest slice pin in 300 ps on sign-off's
extraction, 21 ps over the repeated M6 wire's 279 ps. A receiver and five
trunk levels of 25 to 35 ps each remain on the path.

``make hops`` was not run: it times the placement with ideal clocks, which
the trunk does not change. The slice was not rebuilt, and TOP_TRUNK=0
rebuilds r22's routed top netlist bit for bit.

5. The grade's layout: a second attempt, as a study
===================================================

In the 1.0 GHz grade's layout (r26) the slice pins spread 12.3 ps on
sign-off's SS parasitics, against 9.1 ps at 900 MHz. ``make trunk-report
GRADE=1ghz`` on the grade's whole run's SS.spef gives the arrivals down
the trunk:

==========  =========  ========  ========  =========
Slice       half out   pair out  tap out   pin
==========  =========  ========  ========  =========
S0, S1      194.3 ps   264.4 ps  304.3 ps  305.9 ps
S2, S3      194.3 ps   259.6 ps  298.5 ps  300.1 ps
S4, S5      188.7 ps   253.7 ps  294.1 ps  295.7, 293.6 ps
S6, S7      188.7 ps   258.7 ps  298.3 ps  300.2, 299.0 ps
==========  =========  ========  ========  =========

The mirrored trunk wires have the same routed length within 1.5% (365 um
for each half, 188 um for each pair net), so length is not the cause. Two
things are. The west branch of the root net zigzags over ten M6 tracks
to climb the M6 power straps, with 18 M7 jogs against 6 in the east, and
arrives 2.7 ps late (5.6 ps at the half buffers' outputs with the tap-level
differences). And sign-off's extraction writes each straight 183 um M6
wire as one resistor with the wire's coupling at its far end, so the outer
pair nets (8.3 and 8.7 fF of coupling) read about 4.3 ps later than the
inner ones (5.1 fF) in both halves. The router's own extraction cuts the
same wires into short pieces and gives a spread of 6.3 ps for the same
layout.

The study trimmed the early pair: a scripted ECO on the routed top
(``flow/top/trunk_trim.tcl``, grade only, not part of the flow) swaps the
tap and leaf buffers of S4 and S5 from BUFx16f in SLVT to BUFx16f in LVT,
which has the same outline and pins, so no wire moves. Each slice keeps
its stop registers beside it, since both of its buffers move. The ECO'd
layout was finished by the flow's last stage in a build of its own, and
timed by hand on two threads; it was not signed off and is not part of
the grade's layout.

==========================================  =================  =================
Figure (grade's top, SS)                    r26                trimmed (study)
==========================================  =================  =================
slice pin spread, sign-off's SS.spef        12.3 ps            not available
slice pin spread, an own SS extraction      12.3 ps            6.9 ps
slice pin spread, the router's extraction   6.3 ps             8.8 ps
worst stop against its slices               -9.3 ps (C2)       -8.4 ps (C2)
top setup / hold, budgets on the wires      +29.9 / +8.1 ps    +30.4 / +2.8 ps
flat timing, setup / hold (five modes)      +32.4 / +3.5 ps    +32.1 / +1.6 ps
router's violations after the ECO           0                  0
==========================================  =================  =================

The own extraction is a study script, not committed; on the unchanged
layout it gave sign-off's SPEF again apart from the date. The hold slack
at the output ports fell to +2.8 ps because the mean clock arrival moved
by 0.9 ps and the constraints then took another port-budget reference
register, which shares less of the clock path with those ports. It still
meets, but under the flow's 6 ps hold margin. Landing the trim needs a new
routed top of the grade and its whole sign-off run, which did not fit
before the release runs; the 12.3 ps figure of r26 stands for release 1.2.
A reroute of the root net's west branch was not tried.
