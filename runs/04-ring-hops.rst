===================================
Runs r07 and r09: ring hops, placed
===================================

1. Method
=========

``make hops`` times every hop of both directions flat, from the placed top
netlist and each slice's own placed netlist, with the estimated wires of both
placements (``scripts/hop_timing.tcl``). Clocks are ideal and the 5% derates
and the 33 ps setup uncertainty apply. A hop starts at a slice's output pins or
a top stop's ring register and ends at any register of the next stop. The
slice parts end at the last cell inside the launching slice and start at the
first cell inside the capturing slice. For a top stop, its own input logic is
counted with the band wire, because top stops have no pins.

A hop that keeps to the specification's hop budget (250 ps out, 300 ps of
wire, 350 ps in) leaves 178 ps of slack for clock skew, OCV and margin. OCV is
already in the figures below, so the clock tree must keep the skew between two
stops under each hop's slack.

2. Result
=========

The table gives the worst path of each hop in ps.

=====  ========  ========  =====  ======  =====  ======
Dir    From      To        Out    Wire    In     Slack
=====  ========  ========  =====  ======  =====  ======
cw     L2        S7        ..     212     277    588.9
cw     S7        S5        167    345     294    271.6
cw     S5        C2        172    709     ..     197.1
cw     C2        S3        ..     351     242    484.7
cw     S3        S1        168    352     290    267.5
cw     S1        C0        169    718     ..     190.3
cw     C0        S0        ..     371     277    430.1
cw     S0        S2        167    393     289    230.0
cw     S2        C1        168    649     ..     260.7
cw     C1        S4        ..     415     285    378.0
cw     S4        S6        168    350     290    269.2
cw     S6        C3        168    670     ..     240.0
cw     C3        L2        ..     810     ..     267.6
ccw    C3        S6        ..     295     255    528.4
ccw    S6        S4        140    553     102    283.9
ccw    S4        C1        138    725     ..     215.0
ccw    C1        S2        ..     341     255    481.6
ccw    S2        S0        182    362     254    279.4
ccw    S0        C0        155    650     ..     273.5
ccw    C0        S1        ..     258     255    564.8
ccw    S1        S3        182    366     255    276.0
ccw    S3        C2        143    710     ..     225.0
ccw    C2        S5        ..     424     254    399.9
ccw    S5        S7        142    425     238    273.6
ccw    S7        L2        138    731     ..     209.6
ccw    L2        C3        ..     779     ..     298.7
=====  ========  ========  =====  ======  =====  ======

Every hop of r09 meets at placement, the worst by 190.3 ps (S1 to C0). The
slices keep to their shares (out 138 to 182 ps, in 238 to 294 ps into a ring
register). Band wires between slices take 345 to 425 ps, over their 300 ps
share, because the top's repair stopped once the hops met. Hops that end in a
client stop or the L2 stop are the tightest, since the stop's decode and its
152-bit select follow the band buffers inside the wire part.

The table below compares the worst hops of r07 with those of r09, where the
ring stop prepares its inject FIFO state for both outcomes of the pop.

=====  ==========  ============  ============  ==========================
Run    Worst hop   Slack (ps)    Hops < 178    Slack range (ps)
=====  ==========  ============  ============  ==========================
r07    S5 to C2    152.1         4             152.1 to 643.8
r09    S1 to C0    190.3         0             190.3 to 588.9
=====  ==========  ============  ============  ==========================

3. Open
=======

Clock skew between stops is not in these figures. The tightest hops, into the
client and L2 stops, allow at most 190 ps of skew between a slice and the stop
that it feeds. The worst path into S4 from S6 (counter-clockwise) ends at a
wrapper input cell, so its parts say little about the ring register path.
